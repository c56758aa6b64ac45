# Worst functional setup paths at SS

# Run with openroad -no_init -exit -threads 2. WORST_ODB and WORST_SPEF name the routed database and
# its slow parasitics, WORST_RST the table to write and WORST_RUN the run that the table names.
set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/asap7/mangrove_srch/base
set database [expr {[info exists ::env(WORST_ODB)] ? $::env(WORST_ODB) : "$results/6_final.odb"}]
set parasitics [expr {[info exists ::env(WORST_SPEF)] ? $::env(WORST_SPEF) : "$project/build/signoff/full/parasitics/SS.spef"}]
set table [expr {[info exists ::env(WORST_RST)] ? $::env(WORST_RST) : "$project/build/tables/worst_paths.rst"}]
set run [expr {[info exists ::env(WORST_RUN)] ? $::env(WORST_RUN) : [file tail [file dirname [file dirname $parasitics]]]}]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]

proc fail {message} {
  puts "worst_paths: FAIL: $message"
  exit 1
}

foreach file [list $database $parasitics $project/flow/mangrove_srch.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Units by instance path, as in the unit extents
set units {
  "West input register"  {u_west_in}
  "Capture"              {u_core.u_capture u_core.u_capture_gate}
  "Sample buffer"        {u_core.u_sample_buffer}
  "Window"               {u_core.u_window u_core.u_window_gate}
  "Lanes"                {u_core.g_lane u_core.u_lane_gate}
  "Accumulate"           {u_core.u_accumulate_0 u_core.u_accumulate_1 u_core.u_accumulate_2 u_core.u_accumulate_3}
  "Register file"        {u_core.u_bank_0 u_core.u_bank_1 u_core.u_bank_2 u_core.u_bank_3 u_core.g_file_gate}
  "Sequencer"            {u_core.u_sequencer u_start_check}
  "Peak sorter"          {u_core.u_peak_sorter}
  "Result buffer"        {u_core.u_result_buffer}
  "Searcher top"         {u_core}
  "Fingers"              {u_fingers.g_finger}
  "Combiner"             {u_fingers.u_combiner u_fingers}
  "AHB slave"            {u_ahb}
  "Bridge"               {u_bridge_fabric u_bridge_core u_request_sync u_acknowledge_sync}
  "Core registers"       {u_core_regs}
  "Fabric status"        {u_fabric_status u_status_sync u_core_reset_status_sync}
  "Reset synchronizers"  {u_core_reset_sync u_fabric_reset_sync fabric_rst_n_q}
}
foreach {label keys} $units {
  foreach key $keys {
    set unit_of_key($key) $label
  }
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set name [get_full_name [$pin instance]]
  set path [regsub -all {\[[^]]*\]} [string map {\\ {}} $name] {}]
  set parts [split $path .]
  foreach depth {2 1} {
    if {[llength $parts] > $depth} {
      set key [join [lrange $parts 0 [expr {$depth - 1}]] .]
      if {[info exists ::unit_of_key($key)]} {
        return $::unit_of_key($key)
      }
    }
  }
  set key [regsub {\$.*} $path {}]
  if {[info exists ::unit_of_key($key)]} {
    return $::unit_of_key($key)
  }
  return "unnamed"
}

proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Read the slow libraries
# All three flavors, since the leakage recovery swaps cells to RVT, and the SRAM macros.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  lappend libraries asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
lappend libraries fakeram_256x64.lib fakeram7_64x28.lib
puts "worst_paths: reading [llength $libraries] SS libraries"
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library_dir/$library
}

# Read the routed layout and its parasitics
puts "worst_paths: reading $database"
read_db $database
puts "worst_paths: reading $parasitics"
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read $parasitics: $message"
}

# Constrain the functional mode
# The constraints measure the mean clock arrival on the built tree, so the parasitics go in first.
# They are read again afterwards, because the timer keeps the nets' reduced models from that
# measurement and would otherwise miss the port loads set later.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $project/flow/mangrove_srch.sdc
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read $parasitics: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Check that the parasitics cover the layout
source [file dirname [info script]]/parasitic_coverage.tcl
check_parasitic_coverage worst_paths $parasitics

# Find the worst path to each endpoint
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
if {[llength $ends] < $count} {
  fail "found only [llength $ends] setup paths, expected $count"
}
set rows {}
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  set start [get_property $end startpoint]
  set finish [$end pin]
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact $pins $start]
  if {$first < 0} {
    fail "the path to [get_full_name $finish] does not pass its startpoint [get_full_name $start]"
  }

  # Count the cells between the launching and the capturing pin
  set cells {}
  foreach pin [lrange $pins [expr {$first + 1}] end-1] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set group [expr {[$end is_path_delay] ? "max_delay" : [get_full_name [$end target_clk]]}]
  lappend rows [list [format %.1f [expr {[$end slack] * 1e12}]] [point_name $start] \
    [point_name $finish] [dict size $cells] [unit_of $start] [unit_of $finish] $group]
}

# Print the table
set columns {"Slack (ps)" "Startpoint" "Endpoint" "Cells" "Start unit" "End unit" "Check"}
puts [format "%10s  %-11s %-6s %-20s %-20s  %s -> %s" slack check cells "start unit" "end unit" startpoint endpoint]
foreach row $rows {
  lassign $row slack start finish depth start_unit end_unit group
  puts [format "%10s  %-11s %-6d %-20s %-20s  %s -> %s" $slack $group $depth $start_unit $end_unit $start $finish]
}

# Write the reStructuredText table
file mkdir [file dirname $table]
set out [open $table w]
puts $out ".. Generated by scripts/worst_paths.tcl from [file tail $database] and [file tail $parasitics] of run $run."
puts $out ""
puts $out ".. list-table:: The $count worst setup paths in functional mode at SS, run $run"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - [join $columns "\n     - "]"
foreach row $rows {
  lassign $row slack start finish depth start_unit end_unit group
  puts $out "   * - $slack"
  foreach cell [list $start $finish] {
    puts $out "     - ``$cell``"
  }
  puts $out "     - $depth\n     - $start_unit\n     - $end_unit\n     - $group"
}
close $out
puts "worst_paths: wrote $table"
