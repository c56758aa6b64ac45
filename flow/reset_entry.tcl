# Reset entry on an early clock branch

# Both stages of the core reset synchronizer move next to the core_rst_n port buffer and take their
# clock from a buffer of their own, fed from the register tree RESET_CLOCK_EARLY_PS ahead of the
# mean register clock arrival at the slow corner. In scan shift the pin is timed as a plain input
# with its hold check at FF counted from the mean arrival, so an early capture clock lets that
# check pass with less delay in front of the synchronizer, while the functional bound
# (set_max_delay -ignore_clock_latency) does not see the capture clock. The lead stays inside the
# port-register skew bound of 5% of the period.
set block [ord::get_db_block]
set early_ps $::env(RESET_CLOCK_EARLY_PS)
set sync_flops [list [get_cells {u_core_reset_sync.stage[0]$_DFF_P_}] [get_cells {u_core_reset_sync.stage[1]$_DFF_P_}]]
set port_loads [[[$block findBTerm core_rst_n] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "Reset entry: core_rst_n drives [llength $port_loads] pins, not its port buffer alone"
}
set port_inst [[lindex $port_loads 0] getInst]

# Drive stage 0 from the port buffer itself
# Placement may have buffered the long net to the synchronizer's old place. Those buffers would
# now lead the path away from the port and back, so they are removed.
set port_net [[$port_inst findITerm Y] getNet]
set data_pin [[sta::sta_to_db_inst [lindex $sync_flops 0]] findITerm D]
set net [$data_pin getNet]
if {$net ne $port_net} {
  $data_pin disconnect
  $data_pin connect $port_net
  while {$net ne $port_net && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    puts "Reset entry: removed [$driver getName], which buffered the old net to the synchronizer"
    $driver setDoNotTouch false
    $net setDoNotTouch false
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Place the stages beside the port buffer
# Stage 0 stands one row above the buffer and stage 1 beside stage 0, both left to legalization.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$port_inst getLocation] port_x port_y
set x $port_x
foreach flop $sync_flops {
  set inst [sta::sta_to_db_inst $flop]
  $inst setLocation $x [expr {$port_y + $row_height}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Hang the stages on their own buffer
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(RESET_CLOCK_BUFFERS) 0]] clkbuf_reset_sync]
set net [odb::dbNet_create $block clknet_reset_sync]
$net setSigType CLOCK
[$buffer findITerm Y] connect $net
foreach flop $sync_flops {
  set clock_pin [[sta::sta_to_db_inst $flop] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
}
$buffer setLocation $x [expr {$port_y + $row_height}]
$buffer setPlacementStatus PLACED

# Find the branch
# Times are in the libraries' unit, ps, and at the slow corner, which the flow's session names slow. The candidates are the buffers of the ungated register
# tree whose output arrives up to 60 ps before the target at the slow corner. Each one, with each
# master of RESET_CLOCK_BUFFERS, feeds the new buffer in turn, and the pair whose stage 0 clock
# lands nearest the target stays. The wire from the branch to the port is part of what is timed.
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $early_ps}]
set tree_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set clock_pin [get_pins -of_objects [lindex $sync_flops 0] -filter "name == CLK"]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_core_clk_regs [$inst getName]] && [$inst getMaster] eq $tree_master} {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival < $target && $arrival > $target - 60} {
      lappend candidates $inst
    }
  }
}
set best {}
foreach master_name $::env(RESET_CLOCK_BUFFERS) {
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  foreach branch $candidates {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
    estimate_parasitics -placement
    set miss [expr {abs([get_property $clock_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $master_name $branch]
    }
  }
}
if {$best eq ""} {
  error "Reset entry: no register tree buffer arrives within 60 ps before [format %.1f $target] ps"
}
lassign $best miss master_name branch
$buffer swapMaster [[ord::get_db] findMaster $master_name]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$branch findITerm Y] getNet]
global_connect
detailed_placement

# Report the lead
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
foreach flop $sync_flops {
  set arrival [get_property [get_pins -of_objects $flop -filter "name == CLK"] arrival_max_rise]
  puts [format "Reset entry: %s clocked %.1f ps after the mean %.1f ps, from %s over clkbuf_reset_sync (%s)" \
    [get_full_name $flop] [expr {$arrival - $mean}] $mean [$branch getName] $master_name]
}
