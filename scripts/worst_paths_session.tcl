# Worst paths of one check at one corner

set script_label worst_paths
source [file join [file dirname [info script]] script_setup.tcl]

set started [clock seconds]
set check [setting WORST_CHECK]
if {$check ni {setup hold}} {
  fail "WORST_CHECK is $check, not setup or hold"
}
set corner [setting WORST_CORNER]
if {$corner ni {SS TT FF}} {
  fail "WORST_CORNER is $corner, not SS, TT or FF"
}
set count [setting WORST_COUNT]
if {![string is digit -strict $count] || $count < 1} {
  fail "WORST_COUNT is $count, not a whole number of paths"
}
set rows_file [setting WORST_ROWS]
file delete $rows_file

# Collect the corner's files
set database [readable [setting WORST_ODB]]
set parasitics [readable [setting WORST_SESSION_SPEF]]
source [file dirname [info script]]/timing_session.tcl
source [file dirname [info script]]/unit_attribution.tcl
set libraries [timing_libraries $corner [setting WORST_LIB_DIR] [setting WORST_PATCHED_DIR]]

# Open the session
puts "worst_paths: $check at $corner, functional mode, core period [setting MANGROVE_CORE_PERIOD] ps"
open_timing_session worst_paths func $corner $database $parasitics $libraries
source [file dirname [info script]]/parasitic_coverage.tcl
check_parasitic_coverage worst_paths $parasitics
check_timing_setup worst_paths $corner [file rootname $rows_file].check_setup.rpt

# Name the points of a path
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set unit [unit_attribution::unit_of [get_full_name [$pin instance]]]
  if {$unit eq ""} {
    return unnamed
  }
  return $unit_attribution::label($unit)
}

proc display_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

proc flavor_of {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    fail "cannot tell the flavor of [display_name $inst] ($master) on a $::check path"
  }
  return [dict get {R RVT L LVT SL SLVT} $suffix]
}

# Find the worst endpoints
# Each path group gives its own worst endpoints. An endpoint can end paths of two groups (a clock
# and the bounded crossings), and only its first, worst path is kept. The count per group is
# enough, because an endpoint among the worst overall is among the worst of its own group.
set side [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set rows {}
set seen {}
foreach end $ends {
  set finish [$end pin]
  set end_name [display_name $finish]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set slack [$end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "$check slack of $end_name is $slack, not a finite time"
  }

  # Split the path at its startpoint
  # The path runs back through the clock tree to the clock source, so the data path begins at the
  # startpoint, the launching register's output or an input port.
  set start [get_property $end startpoint]
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact $pins $start]
  if {$first < 0 || $first >= [llength $pins] - 1} {
    fail "the $check path to $end_name does not pass its startpoint [display_name $start]"
  }
  set launch [expr {[$start is_top_level_port] ? "" : [$start instance]}]

  # Count the logic cells and the flavors
  # The launching register counts among the flavors but not in the depth, and a launching macro
  # has no flavor.
  set logic {}
  foreach pin [lrange $pins [expr {$first + 1}] end-1] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {$launch eq "" || [get_full_name $inst] ne [get_full_name $launch]} {
      dict set logic [get_full_name $inst] $inst
    }
  }
  set flavors {RVT 0 LVT 0 SLVT 0}
  set counted [dict values $logic]
  if {$launch ne "" && ![[[sta::sta_to_db_inst $launch] getMaster] isBlock]} {
    lappend counted $launch
  }
  foreach inst $counted {
    dict incr flavors [flavor_of $inst]
  }

  # Name the check
  # The bounded crossings and the core reset port are timed against a path delay, not a clock edge.
  set clock [$end target_clk]
  if {[$end is_path_delay]} {
    set kind [dict get {max max_delay min min_delay} $side]
  } elseif {$clock in {NULL {}}} {
    set kind [$end check_role]
  } else {
    set kind "[$end check_role] [get_name $clock]"
  }
  lappend rows [list [format %.3f [expr {$slack * 1e12}]] [dict size $logic] {*}[dict values $flavors] \
    $kind [unit_of $start] [unit_of $finish] [display_name $start] $end_name]
  if {[llength $rows] == $count} {
    break
  }
}
if {[llength $rows] < $count} {
  fail "found [llength $rows] $check endpoints at $corner, fewer than the $count asked for"
}

# Write the rows
set handle [open $rows_file.partial w]
puts $handle [join {slack_ps depth rvt lvt slvt check start_unit end_unit start end} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file rename -force $rows_file.partial $rows_file
lassign [lindex $rows 0] slack - - - - - - - start_name end_name
puts "worst_paths: $check at $corner: worst $slack ps from $start_name to $end_name"
puts "worst_paths: wrote $count rows to $rows_file in [expr {[clock seconds] - $started}] s"
