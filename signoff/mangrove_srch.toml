# Mangrove-SRCH sign-off configuration
include = "signoff/mangrove_srch_common.toml"

# The flow variant that holds the layout (-D variant=NAME)
[vars]
variant = "base"
