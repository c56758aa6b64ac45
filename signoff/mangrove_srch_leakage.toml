# Mangrove-SRCH leakage recovery sign-off
include = ["signoff/mangrove_srch.limits.toml", "signoff/mangrove_srch_common.toml"]
design = "design.json"

# The ECO's flow variant
[vars]
variant = "leakage"

# Modes at the grade's core period (ps)
[[mode]]
name = "func"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "888" }

# Only threshold flavors change
[frozen]
start = "build/flow/results/asap7/mangrove_srch/base/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the leakage recovery swaps cell masters to another threshold flavor of the same footprint on the routed base layout, and moves, adds, removes and reroutes nothing"
