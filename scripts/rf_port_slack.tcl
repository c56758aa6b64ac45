# Register file port slack at the slow corner

# Run it through the flow (make run RUN_SCRIPT=scripts/rf_port_slack.tcl). RF_STAGE names the
# database and its constraints, 3_3_place_gp by default. In the flat netlist each port bit is a
# net named u_core.rf_rd_data_<lane>[bit] or u_core.rf_wr_data_<lane>[bit].
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(RF_STAGE)] ? $::env(RF_STAGE) : "3_3_place_gp"}]
set constraints [expr {[string match 3_* $stage] || [string match 2_* $stage] ? "2_floorplan.sdc" : "${stage}.sdc"}]
if {$stage eq "6_final"} {
  set constraints 6_1_fill.sdc
}
load_design ${stage}.odb $constraints
if {[string match 3_* $stage] || [string match 2_* $stage]} {
  estimate_parasitics -placement
} elseif {[file exists $::env(RESULTS_DIR)/${stage}.spef]} {
  read_spef $::env(RESULTS_DIR)/${stage}.spef
} else {
  estimate_parasitics -global_routing
}

set scene slow
set worst_overall ""
puts [format "%-22s %5s %10s  %s" port bits "slack/ps" "worst endpoint"]
foreach direction {rd wr} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set port "rf_${direction}_data_$lane"
    set nets [get_nets -quiet "u_core.${port}*"]
    if {[llength $nets] == 0} {
      puts "rf_port_slack: no nets match u_core.${port}"
      exit 1
    }
    set paths [find_timing_paths -through $nets -path_delay max -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%-22s %5d %10s  %s" $port [llength $nets] unconstrained -]
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [$path pin]]
    puts [format "%-22s %5d %10.1f  %s" $port [llength $nets] $slack $endpoint]
    if {$worst_overall eq "" || $slack < $worst_overall} {
      set worst_overall $slack
    }
  }
}
puts [format "rf_port_slack: worst register file port slack at %s is %.1f ps" $scene $worst_overall]
