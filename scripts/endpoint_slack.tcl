# Endpoint slack table

set script_label endpoint_slack
source [file join [file dirname [info script]] script_setup.tcl]

set started [clock seconds]
set mode [setting ENDPOINT_MODE]
if {$mode ni {func shift capture}} {
  fail "ENDPOINT_MODE is $mode, not func, shift or capture"
}
set corner [setting ENDPOINT_CORNER]
if {$corner ni {SS TT FF}} {
  fail "ENDPOINT_CORNER is $corner, not SS, TT or FF"
}
set checks [setting ENDPOINT_CHECKS]
foreach check $checks {
  if {$check ni {setup hold}} {
    fail "ENDPOINT_CHECKS holds $check, not setup or hold"
  }
}
set table [setting ENDPOINT_TABLE]
file mkdir [file dirname $table]

# Collect the corner's files
set database [readable [setting ENDPOINT_ODB]]
set parasitics [readable [setting ENDPOINT_SPEF]]
source [file dirname [info script]]/timing_session.tcl
set libraries [timing_libraries $corner [setting ENDPOINT_LIB_DIR] [setting ENDPOINT_PATCHED_DIR]]

# Open the session
# The capture check's failing case shortens the capture period through the environment, so that
# setting is dropped here to keep it out of the tables.
unset -nocomplain ::env(CAPTURE_TEST_PERIOD)
puts "endpoint_slack: mode $mode, corner $corner, checks $checks"
open_timing_session endpoint_slack $mode $corner $database $parasitics $libraries
if {[info exists ::env(ENDPOINT_EDIT)]} {
  puts "endpoint_slack: applying $::env(ENDPOINT_EDIT)"
  source [readable $::env(ENDPOINT_EDIT)]
}

# Check the parasitics and the constraints
source [file dirname [info script]]/parasitic_coverage.tcl
check_parasitic_coverage endpoint_slack $parasitics
check_timing_setup endpoint_slack $corner [file rootname $table].check_setup.rpt

# Find the worst path of every endpoint
# Each path group is searched on its own, so that an endpoint found twice in one group shows as an
# error. An endpoint can end paths of two groups (a clock group and the bounded crossings), and it
# keeps the smaller slack of the two.
set rows {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst {}
  set roles {}
  set found 0
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set seen {}
    foreach end $ends {
      set name [get_full_name [$end pin]]
      if {[dict exists $seen $name]} {
        fail "$check search of group $group returns $name twice"
      }
      dict set seen $name 1
      set slack [expr {[$end slack] * 1e12}]
      set clock [$end target_clk]
      set clock_name [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $clock_name]
      }
      dict incr roles [$end check_role]
    }
    incr found [llength $ends]
    if {[llength $ends] > 0} {
      puts "endpoint_slack: $check group $group: [llength $ends] endpoints"
    }
  }
  puts "endpoint_slack: $check: $found paths on [dict size $worst] endpoints, checks $roles"

  # Check the count against the timer's own endpoints
  # Every endpoint with a finite slack of this check must be in the table with that slack. The timer
  # keeps times in single precision, and the endpoint's own slack and its path's differ by a few
  # steps of 0.9 fs at the 10 ns of shift and capture, so they are held to 0.01 ps.
  set constrained 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    incr constrained
    set name [get_full_name $pin]
    if {![dict exists $worst $name]} {
      fail "$check: $name has slack $slack ps but no path was found to it"
    }
    set found_slack [lindex [dict get $worst $name] 0]
    if {abs($found_slack - $slack) > 0.01} {
      fail "$check: $name has slack $slack ps, its worst path $found_slack ps"
    }
  }
  if {$constrained != [dict size $worst]} {
    fail "$check: [dict size $worst] endpoints found, the timer has $constrained with a slack"
  }
  if {$constrained == 0} {
    fail "$check at $corner in mode $mode: no constrained endpoint"
  }

  # Collect the rows, worst first
  set below 0
  set check_rows {}
  dict for {name value} $worst {
    lassign $value slack clock_name
    set printed [format %.3f $slack]
    if {$printed eq "-0.000"} {
      set printed 0.000
    }
    if {$printed < 10} {
      incr below
    }
    lappend check_rows [list $mode $corner $check $name $printed $clock_name]
  }
  set check_rows [lsort -index 3 $check_rows]
  set check_rows [lsort -real -index 4 $check_rows]
  lassign [lindex $check_rows 0] - - - name printed clock_name
  puts "endpoint_slack: $mode $corner $check: $constrained endpoints, worst $printed ps at $name\
    ($clock_name), $below below 10 ps"
  lappend rows {*}$check_rows
}

# Write the table
if {[llength $rows] == 0} {
  fail "the table for $mode $corner is empty"
}
set handle [open $table.partial w]
puts $handle [join {mode corner check endpoint slack_ps clock} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file rename -force $table.partial $table
puts "endpoint_slack: wrote [llength $rows] rows to $table in [expr {[clock seconds] - $started}] s"
