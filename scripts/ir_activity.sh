#!/usr/bin/env bash
# Peak switching activity of the routed netlist

# Usage: scripts/ir_activity.sh NETLIST OUTPUT_SAIF
# Runs the workload of the bench on NETLIST with zero-delay cell models and writes the activity of
# the search window, from the rise of search_busy to its fall, as SAIF. IR_WORK names the build
# folder, IR_THREADS the build threads. MANGROVE_CORE_PERIOD gives the core period in ps (888 for the
# 1.125 GHz layouts, 833 for the 1.2 GHz grade), as make exports it.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: ir_activity.sh NETLIST OUTPUT_SAIF}
output=${2:?usage: ir_activity.sh NETLIST OUTPUT_SAIF}
work=$(realpath -m "${IR_WORK:-$project/build/ir_activity}")
netlist=$(realpath -m "$netlist")
output=$(realpath -m "$output")
threads=${IR_THREADS:-4}
bench=(model/mgv_model_pkg.sv tb/mgv_ahb_master.sv tb/mgv_slot_source.sv tb/mangrove_srch_tb.sv)

fail() {
  echo "ir_activity: FAIL: $*"
  exit 1
}

# Take the core period from make
[[ -n ${MANGROVE_CORE_PERIOD:-} ]] || fail "MANGROVE_CORE_PERIOD is not set (core period in ps)"
[[ $MANGROVE_CORE_PERIOD =~ ^[1-9][0-9]*$ ]] \
  || fail "MANGROVE_CORE_PERIOD '$MANGROVE_CORE_PERIOD' is not a whole number of ps"
period_ns=$(awk -v ps="$MANGROVE_CORE_PERIOD" 'BEGIN { printf "%.3f", ps / 1000 }')
echo "ir_activity: core period $period_ns ns"

for file in "$netlist" "${bench[@]/#/$project/}" "$project/sim/fakeram_256x64.sv" "$project/sim/fakeram7_64x28.sv"; do
  [[ -r $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Build cell models from the TT Liberty
"$project/scripts/cell_models.sh" "$netlist" TT "$work" || fail "no cell models"

# Compile the bench around the netlist
# The power analysis takes a SAIF net as the pin of its instance, so every cell's ports must be
# traced. Most cells and nets of the netlist have names that begin with an underscore, which
# Verilator leaves out of traces by default.
echo "ir_activity: compiling with Verilator ($threads threads)"
verilator --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint \
  -Wno-style --top-module ir_window -Mdir "$work/obj" -o ir_bench -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  "$project/rtl/srch_pkg.sv" "$project/rtl/fngr_pkg.sv" "${bench[@]/#/$project/}" \
  "$netlist" "$work/cells.v" "$work/clock_gates.sv" "$project/sim/fakeram_256x64.sv" \
  "$project/sim/fakeram7_64x28.sv" "$project/scripts/ir_window.sv" "$project/scripts/ir_saif_main.cpp" \
  >"$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator stopped, see $work/verilator.log"; }
echo "ir_activity: compiled in $((SECONDS - start)) s"

# Run the workload and find the search window
# The bench runs from the project's root, as sign-off runs it.
(cd "$project" && "$work/obj/ir_bench" +test=workload +seed=1 +period_ns="$period_ns") >"$work/workload.log" 2>&1 \
  || { tail -5 "$work/workload.log"; fail "the workload stopped, see $work/workload.log"; }
grep -h 'workload:' "$work/workload.log" | sed 's/^/ir_activity: /' || true
grep -qx 'BENCH PASS' "$work/workload.log" || fail "the workload did not pass on the netlist, see $work/workload.log"
grep -q 'ERROR' "$work/workload.log" && fail "the workload reports errors, see $work/workload.log"
from_ns=$(awk '$1 == "IR_WINDOW" && $2 == "from_ns" {print $3}' "$work/workload.log")
to_ns=$(awk '$1 == "IR_WINDOW" && $2 == "to_ns" {print $3}' "$work/workload.log")
[[ -n $from_ns && -n $to_ns ]] || fail "no search window in $work/workload.log"
echo "ir_activity: search busy from $from_ns to $to_ns ns"

# Trace up to each edge of the window and take the difference
for edge in "$from_ns" "$to_ns"; do
  (cd "$project" && "$work/obj/ir_bench" +test=workload +seed=1 +period_ns="$period_ns" \
    +ir_saif="$work/until_$edge.saif" +ir_stop_ns="$edge") >"$work/trace_$edge.log" 2>&1 \
    || fail "the traced run to $edge ns stopped, see $work/trace_$edge.log"
  grep -q '^IR_SAIF closed' "$work/trace_$edge.log" || fail "the traced run did not reach $edge ns"
done
python3 "$project/scripts/ir_saif_window.py" "$work/until_$from_ns.saif" "$work/until_$to_ns.saif" \
  "$from_ns" "$to_ns" ir_window/bench/dut "$output" || fail "no window activity"
echo "ir_activity: PASS in $((SECONDS - start)) s"
