# Mangrove-SRCH 1.2 GHz speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.833

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Ports in functional mode
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Power at sign-off
[power]
# The stated macro power at 1.125 GHz, scaled by the clock to 1.2 GHz
macro_mw = { fakeram_256x64 = 2.134, fakeram7_64x28 = 0.534 }

# Layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained search throughput
[[goal]]
figure = "bench_chip_hypotheses_per_cycle"
min = 63.9

# Symbol latency, west beat to east soft symbol
[[goal]]
figure = "bench_symbol_latency_cycles"
max = 10

# Outline of the 1.125 GHz grade, kept so that the speed grade takes the same place: 210.06 x 105.03 um
[[goal]]
figure = "die_area_um2"
max = 22100
