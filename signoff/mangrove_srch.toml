# Mangrove-SRCH sign-off configuration, 1.125 GHz grade
include = ["signoff/mangrove_srch.limits.toml", "signoff/mangrove_srch_common.toml"]
design = "design.json"

# The flow variant that holds the layout (-D variant=NAME)
[vars]
variant = "base"

# Modes at the grade's core period (ps)
[[mode]]
name = "func"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "888" }

[[mode]]
name = "shift"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "888" }
