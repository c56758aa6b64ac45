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
# The start is the 1.125 GHz grade's routed base layout, whose ports, pins and outline its leakage
# recovery keeps (that configuration's own frozen check), so the grade's sign-off need not wait
# for the recovery.
[frozen]
start = "build/flow/results/asap7/mangrove_srch/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is built again from synthesis and must fit the same place on the chip, with the ports, pin shapes, pin order and outline of the 1.125 GHz layout"
