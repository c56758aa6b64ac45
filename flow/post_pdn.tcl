# Supply connectivity check

# Stop the flow when a strap, a macro or a rail is cut off from the supply pins
check_power_grid -net VDD
check_power_grid -net VSS
