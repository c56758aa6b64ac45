# Mangrove-SRCH sign-off configuration, 1.2 GHz grade
include = ["signoff/mangrove_srch_1200.limits.toml", "signoff/mangrove_srch_common.toml"]
design = "design_1200.json"

# The grade's flow variant
[vars]
variant = "1200"

# Modes at the grade's core period (ps)
[[mode]]
name = "func"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/mangrove_srch.sdc"]
vars = { MANGROVE_CORE_PERIOD = "833" }

# The grade takes the place of the 1.125 GHz block
[frozen]
start = "build/flow/results/asap7/mangrove_srch/leakage/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is built again from synthesis and must fit the same place on the chip, with the ports, pin shapes, pin order and outline of the released 1.125 GHz layout"
