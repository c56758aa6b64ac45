# Timing repair after the clock tree

# Hang the SRAM clock gates on the register tree
# Each gate gets a leaf buffer of its own beside it, driven from the net that drives the nearest
# register leaf, so the macro is clocked at leaf depth plus one gate, like its neighbours.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_regs [$inst getName]]} {
    lappend leaves $inst
  }
}
set index 0
foreach entry $::sram_clock_gates {
  lassign $entry gate_name root_net
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set nearest NULL
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation $gate_x [expr {$gate_y - $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on clkbuf_sram_%d, beside %s (%.1f um)" $gate_name $index \
    [$nearest getName] [ord::dbu_to_microns $best]]
  incr index
}
global_connect

# Order the scan chains by clock leaf
source $::env(MANGROVE_FLOW)/scan_restitch.tcl

# Read the constraints again
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built. The flow has unset SDC_FILE by this stage, so the path comes under a name of the
# project's own.
set ::clock_tree_built 1
read_sdc $::env(MANGROVE_SDC)

# Leave the scan enable out of setup repair
# The flow leaves scan_en free so that the shift paths get hold repair. Sign-off holds it constant
# by case analysis in func, shift and capture, so no mode times its switch, and its 444 ps
# functional budget here is only an artefact of the free pin.
set_false_path -setup -from [get_ports scan_en]

# Leave core_rst_n to its delay cell
# The flow holds the pin to the functional bound of one core period and keeps its hold check, which
# only scan shift needs, and its estimates of both missed sign-off's by tens of ps. With the bound in place,
# repair left the hold miss (-17.6 ps at SS in run close1); with the bound cut, hold repair added
# 88 ps and broke the bound by 28.9 ps (run close4). The pin is left to the delay cell below.
set_false_path -setup -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock the reset entry from an early branch
if {[info exists ::env(RESET_CLOCK_EARLY_PS)]} {
  source $::env(MANGROVE_FLOW)/reset_entry.tcl
}

# Clock chosen registers later
if {[info exists ::env(USEFUL_SKEW_REGISTERS)]} {
  source $::env(MANGROVE_FLOW)/useful_skew.tcl
}

# Give the SRAM inputs more hold margin
# Routing cost the SRAM inputs up to 14.6 ps of hold from the flow's repair to sign-off (run
# route-24, repaired to 20 ps and signed off at +5.4 ps). In the flow only, their clock pins get
# 10 ps more hold uncertainty than the constraints give.
set_clock_uncertainty -hold [expr {8 + 10}] [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]

# Report the tree before the repair
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Delay core_rst_n into its synchronizer
# The shift hold check at FF counts from the mean clock arrival, and reset_entry.tcl has clocked the
# first stage ahead of it, so the cells of RESET_DELAY_CELLS (one SLVT BUFx2) give the rest of the
# delay. The port buffer becomes RESET_PORT_CELL, a BUFx12f for a sharp edge at the stage, and it
# and the cells are kept from later repair. The new cells are tied to the supplies at once.
set reset_flop [get_cells {u_core_reset_sync.stage[0]$_DFF_P_}]
set reset_pin [get_pins -of_objects $reset_flop -filter "name == D"]
set reset_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $reset_pin] -filter "direction == output"]]
replace_cell $reset_driver [lindex [get_lib_cells */$::env(RESET_PORT_CELL)] 0]
estimate_parasitics -placement
set_dont_touch $reset_driver
set reset_location [[sta::sta_to_db_inst $reset_flop] getLocation]
set reset_xy [list [ord::dbu_to_microns [lindex $reset_location 0]] [ord::dbu_to_microns [lindex $reset_location 1]]]
set index 0
set delay_cells {}
foreach cell $::env(RESET_DELAY_CELLS) {
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $reset_pin] -load_pins $reset_pin \
    -buffer_name reset_delay_$index -net_name reset_delay_$index -location $reset_xy
  lappend delay_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $reset_pin] -filter "direction == output"]]
  incr index
}
global_connect
foreach delay_cell $delay_cells {
  set_dont_touch $delay_cell
  puts "Reset delay: [get_full_name $delay_cell] kept from repair"
}
estimate_parasitics -placement
puts [format "Reset delay: %s after %s, in front of %s" $::env(RESET_DELAY_CELLS) \
  [get_full_name $reset_driver] [get_full_name $reset_pin]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
