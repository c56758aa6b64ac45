# Clocks at the endpoint cells

set script_label endpoint_clocks
source [file join [file dirname [info script]] script_setup.tcl]

set started [clock seconds]
set mode [setting CLOCKS_MODE]
if {$mode ni {func shift}} {
  fail "CLOCKS_MODE is $mode, not func or shift"
}
set corner [setting CLOCKS_CORNER]
if {$corner ni {SS TT FF}} {
  fail "CLOCKS_CORNER is $corner, not SS, TT or FF"
}
set table [setting CLOCKS_TABLE]
file mkdir [file dirname $table]

# Read the core period now, because the constraints would stop on its absence only after the
# layout and its parasitics are read
set period [setting MANGROVE_CORE_PERIOD]

# Collect the corner's files
set database [readable [setting CLOCKS_ODB]]
set parasitics [readable [setting CLOCKS_SPEF]]
source [file dirname [info script]]/timing_session.tcl
set libraries [timing_libraries $corner [setting CLOCKS_LIB_DIR] [setting CLOCKS_PATCHED_DIR]]

# Open the session
puts "endpoint_clocks: mode $mode, corner $corner, core period $period ps"
open_timing_session endpoint_clocks $mode $corner $database $parasitics $libraries

# Collect the cells that end timing paths
set cells {}
foreach pin [sta::endpoints] {
  if {![$pin is_top_level_port]} {
    dict set cells [get_full_name [$pin instance]] [$pin instance]
  }
}
if {[dict size $cells] == 0} {
  fail "the timer finds no endpoint on a cell"
}
puts "endpoint_clocks: [dict size $cells] endpoint cells"

# Find the clocks at each clock pin
# A clock pin is one that the library marks as a clock. A cell without one gets a single row with
# no pin, so that the table can tell it from a cell missing in the query.
set rows {}
set counts {}
set bare 0
foreach name [lsort [dict keys $cells]] {
  set cell [dict get $cells $name]
  set master [get_property $cell ref_name]
  set found 0
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr found
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    set text [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
    lappend rows [list endpoint_cell $name $master [get_property $pin lib_pin_name] $text]
    dict incr counts $text
  }
  if {!$found} {
    lappend rows [list endpoint_cell $name $master - -]
    incr bare
  }
}
dict for {text count} $counts {
  puts "endpoint_clocks: [expr {$text eq "-" ? "no clock" : $text}] at $count clock pins"
}
puts "endpoint_clocks: $bare endpoint cells without a clock pin"

# Write the table
set handle [open $table w]
puts $handle "mode\t$mode"
puts $handle "corner\t$corner"
puts $handle "database\t$database"
foreach clock [all_clocks] {
  puts $handle "clock\t[get_full_name $clock]\t[format %.3f [get_property $clock period]]"
}
foreach row $rows {
  puts $handle [join $row \t]
}
puts $handle "end\t[llength $rows]"
close $handle
puts "endpoint_clocks: wrote $table in [expr {[clock seconds] - $started}] s"
