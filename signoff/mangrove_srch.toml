# Mangrove-SRCH sign-off configuration
include = "signoff/mangrove_srch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mangrove_srch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mangrove_srch/base/6_final.odb"
gds = "build/flow/results/asap7/mangrove_srch/base/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/mangrove_srch.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mangrove_srch.sdc"]

# Power at sign-off
[power]
workload = "test=workload"
