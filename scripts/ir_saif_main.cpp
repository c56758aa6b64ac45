// Bench driver that writes SAIF up to a given time

#include "Vir_window.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const std::string saif_file = plusarg(*context, "ir_saif=");
    const std::string stop_text = plusarg(*context, "ir_stop_ns=");
    context->traceEverOn(!saif_file.empty());
    const auto top = std::make_unique<Vir_window>(context.get(), "");

    // Trace from time 0 and close at the first time step from the stop time on
    // The SAIF writer counts durations from time 0 whenever it is opened, so a window is taken as the
    // difference of two files that both start at 0.
    VerilatedSaifC saif;
    const double per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t stop = stop_text.empty() ? 0 : static_cast<uint64_t>(std::atof(stop_text.c_str()) * per_ns + 0.5);
    if (!saif_file.empty()) {
        if (stop == 0) {
            std::fprintf(stderr, "ir_saif_main: +ir_saif needs +ir_stop_ns\n");
            return 2;
        }
        top->trace(&saif, 99);
        saif.open(saif_file.c_str());
        std::printf("ir_saif_main: tracing to %s until %s ns\n", saif_file.c_str(), stop_text.c_str());
    }

    while (!context->gotFinish()) {
        top->eval();
        if (saif.isOpen()) {
            saif.dump(context->time());
            if (context->time() >= stop) {
                saif.close();
                std::printf("IR_SAIF closed at %.3f ns\n", context->time() / per_ns);
                break;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif.isOpen()) {
        std::fprintf(stderr, "ir_saif_main: the bench ended before %s ns\n", stop_text.c_str());
        saif.close();
        return 1;
    }
    top->final();
    return 0;
}
