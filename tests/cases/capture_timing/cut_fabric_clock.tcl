# Cut the fabric clock behind its port

# Disable the cells that the port drives, so that no fabric register sees a clock edge
set loads [get_pins -of_objects [get_nets fabric_clk] -filter "direction == input"]
set_disable_timing [get_cells -of_objects $loads]
