# Slowest paths of a synthesized netlist

# Run with sta -no_splash -exit. Every register and port is timed on one clock at the core period,
# with no wires and ideal clocks at SS, which is the view that ABC maps against.
set script_label synth_paths
source [file join [file dirname [info script]] script_setup.tcl]

set netlist [readable [setting SYNTH_NETLIST]]
set library_dir [setting SYNTH_LIB_DIR]
set period [setting MANGROVE_CORE_PERIOD]
set count [setting SYNTH_PATH_COUNT 10]
if {![string is double -strict $period] || $period <= 0} {
  fail "MANGROVE_CORE_PERIOD is $period, not a period in ps"
}
if {![string is digit -strict $count] || $count < 1} {
  fail "SYNTH_PATH_COUNT is $count, not a whole number of paths"
}

# Read the SS libraries of the flavors that synthesis maps to
foreach pattern {asap7sc7p5t_*_LVT_SS_* asap7sc7p5t_*_SLVT_SS_* asap7sc7p5t_INVBUF_RVT_SS_* fakeram_256x64.lib fakeram7_64x28.lib} {
  set files [glob -nocomplain $library_dir/$pattern]
  if {[llength $files] == 0} {
    fail "no library $pattern in $library_dir"
  }
  foreach file $files {
    read_liberty $file
  }
}
read_verilog $netlist
if {![link_design mangrove_srch]} {
  fail "cannot link mangrove_srch from $netlist"
}

# Time everything on one clock
create_clock -name synth_clk -period $period [get_ports {core_clk fabric_clk}]
set_input_delay 0 -clock synth_clk [delete_from_list [all_inputs] [get_ports {core_clk fabric_clk}]]
set_output_delay 0 -clock synth_clk [all_outputs]

# Report the slowest endpoints and the depth of the slowest path
# SYNTH_PATHS_TO can narrow the endpoints to the data pins of registers that match a pattern.
set to [setting SYNTH_PATHS_TO *]
set endpoints {}
if {$to ne "*"} {
  set endpoints [get_pins -quiet -hierarchical $to/D]
  if {[llength $endpoints] == 0} {
    fail "no register data pin matches $to"
  }
  set endpoints [list -to $endpoints]
}
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$endpoints]
if {[llength $paths] == 0} {
  fail "no timed path in $netlist"
}
puts [format "synth_paths: the %d endpoints with the least slack in %s at %s ps, SS, no wires" [llength $paths] $netlist $period]
puts [format "%10s %6s  %s" "arrival/ps" depth endpoint]
foreach path $paths {
  set start [get_property $path startpoint]
  set finish [$path pin]
  set skip {}
  foreach pin [list $start $finish] {
    if {![$pin is_top_level_port]} {
      lappend skip [get_full_name [$pin instance]]
    }
  }
  set cells {}
  foreach pin [[$path path] pins] {
    if {![$pin is_top_level_port] && [get_full_name [$pin instance]] ni $skip} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  puts [format "%10.1f %6d  %s" [expr {[$path data_arrival_time] * 1e12}] [dict size $cells] [get_full_name $finish]]
}
