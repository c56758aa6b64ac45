# Failing endpoints of a layout stage

# Run with openroad -no_init -exit -threads 2. CLASS_ODB names the database of a flow stage,
# CLASS_CORNER the corner (SS or FF), CLASS_MODE the mode (func or shift), CLASS_CHECK setup or
# hold, and CLASS_TSV the table to write. CLASS_GUIDES names the global route guides, if the stage
# has them, and CLASS_SLACK_PS the slack below which an endpoint is listed (default 0).
set script_label failing_classes
source [file dirname [info script]]/script_setup.tcl

set database [readable [setting CLASS_ODB]]
set corner [setting CLASS_CORNER]
set mode [setting CLASS_MODE]
set check [setting CLASS_CHECK]
set table [setting CLASS_TSV]
set wires [setting CLASS_WIRES placement]
set limit_ps [setting CLASS_SLACK_PS 0]
if {$corner ni {SS FF}} { fail "CLASS_CORNER is $corner, not SS or FF" }
if {$check ni {setup hold}} { fail "CLASS_CHECK is $check, not setup or hold" }
if {$wires ni {placement global_route}} { fail "CLASS_WIRES is $wires, not placement or global_route" }
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the libraries of the corner
# All three flavors, because the port driver of the constraints is RVT, and the SRAM macros.
set libraries {}
foreach vt {R L SL} {
  lappend libraries asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
lappend libraries fakeram_256x64.lib fakeram7_64x28.lib
puts "failing_classes: reading [llength $libraries] $corner libraries"
suppress_message STA 1212
suppress_message ORD 2056
suppress_message STA 1010
foreach library $libraries {
  read_liberty [readable $platform/lib/NLDM/$library]
}
puts "failing_classes: reading $database"
read_db $database

# Estimate the wires
# Either the placement's estimate, or a global route of the stage on the flow's signal layers,
# which the guides of the flow cannot replace because they carry no parasitics. The clock wires
# use M5's figures, as in the flow.
source [readable $platform/setRC.tcl]
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [readable [file dirname [file dirname [file normalize [info script]]]]/flow/mangrove_srch.sdc]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
if {$wires eq "global_route"} {
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "failing_classes: wires from the $wires"

# Name the unit of a pin
source [file dirname [info script]]/unit_attribution.tcl
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set unit [unit_attribution::unit_of [get_full_name [$pin instance]]]
  return [expr {$unit eq "" ? "unnamed" : $unit}]
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Report the reset entry
# The path from core_rst_n into the reset synchronizer is printed in every run, failing or not.
set side [expr {$check eq "setup" ? "max" : "min"}]
set reset_ends [find_timing_paths -path_delay $side -from [get_ports core_rst_n] -group_path_count 1 -endpoint_path_count 1]
if {[llength $reset_ends] != 1} {
  fail "no $check path from core_rst_n at $corner in $mode"
}
puts [format "failing_classes: core_rst_n %s slack %.1f ps at %s in %s, into %s" $check \
  [expr {[[lindex $reset_ends 0] slack] * 1e12}] $corner $mode [get_full_name [[lindex $reset_ends 0] pin]]]
unset reset_ends

# List the failing endpoints
# The worst path to each endpoint goes to the table with its units, then the same paths to a JSON
# report with every pin's arrival, cell and net, from which failing_classes.py splits the delay.
set slack_max [expr {$limit_ps * 1e-12}]
set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max]
puts "failing_classes: [llength $ends] $check endpoints below $limit_ps ps at $corner in $mode"
file mkdir [file dirname $table]
set out [open $table w]
puts $out [join {check slack_ps start end start_unit end_unit group} \t]
foreach end $ends {
  set start [get_property $end startpoint]
  set group [expr {[$end is_path_delay] ? "max_delay" : [get_full_name [$end target_clk]]}]
  puts $out [join [list $check [format %.1f [expr {[$end slack] * 1e12}]] [point_name $start] [get_full_name [$end pin]] \
    [unit_of $start] [unit_of [$end pin]] $group] \t]
}
close $out
set count [llength $ends]
unset ends

# Write the paths with their points
set json [file rootname $table].json
if {$count > 0} {
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max \
    -format json > $json
} else {
  set handle [open $json w]
  puts $handle {{"checks": []}}
  close $handle
}
puts "failing_classes: wrote $table and $json"
