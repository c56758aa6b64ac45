# Worst functional paths of the routed layout

# Runs under tclsh or openroad. WORST_SPEF names the SS parasitics, WORST_FF_SPEF the FF ones.
set script_label worst_paths
source [file join [file dirname [info script]] script_setup.tcl]

set started [clock seconds]
set project [file dirname [file dirname [file normalize [info script]]]]

# Collect the layout, its parasitics and the settings
set database [readable [setting WORST_ODB $project/build/flow/results/asap7/mangrove_srch/base/6_final.odb]]
set slow_parasitics [readable [setting WORST_SPEF $project/build/signoff/full/parasitics/SS.spef]]
set fast_parasitics [readable [setting WORST_FF_SPEF $project/build/signoff/full/parasitics/FF.spef]]
set patched_dir [readable [setting WORST_PATCHED_DIR $project/build/signoff/full/liberty]]
set library_dir [readable [setting WORST_LIB_DIR [setting FLOW_HOME]/platforms/asap7/lib/NLDM]]
readable $project/flow/mangrove_srch.sdc
set table [setting WORST_TABLE $project/build/tables/worst_paths.txt]
set run [setting WORST_RUN [file tail [file dirname [file dirname $slow_parasitics]]]]
set work [setting WORST_WORK $project/build/worst_paths]
set count [setting WORST_COUNT 10]
if {![string is digit -strict $count] || $count < 1} {
  fail "WORST_COUNT is $count, not a whole number of paths"
}
set period [setting MANGROVE_CORE_PERIOD]
if {![string is double -strict $period]} {
  fail "MANGROVE_CORE_PERIOD is $period, not a period in ps"
}
file mkdir $work

# Name a file relative to the project
proc shown {path} {
  if {[string first $::project/ $path] == 0} {
    return [string range $path [string length $::project/] end]
  }
  if {[file pathtype $path] eq "relative"} {
    return $path
  }
  return [file join {*}[lrange [file split $path] end-2 end]]
}

# Time each corner in an openroad session of its own
# The timer keeps every Liberty corner that is read, and with the slow libraries also loaded the
# fast corner's delays come out wrong, so one process reads one corner only.
set sessions [list setup SS $slow_parasitics hold FF $fast_parasitics]
foreach {check corner parasitics} $sessions {
  puts "worst_paths: $check at $corner from [shown $database] and [shown $parasitics]"
  set ::env(WORST_CHECK) $check
  set ::env(WORST_CORNER) $corner
  set ::env(WORST_COUNT) $count
  set ::env(WORST_ROWS) $work/${check}_$corner.tsv
  set ::env(WORST_ODB) $database
  set ::env(WORST_SESSION_SPEF) $parasitics
  set ::env(WORST_LIB_DIR) $library_dir
  set ::env(WORST_PATCHED_DIR) $patched_dir
  file delete $::env(WORST_ROWS)
  if {[catch {exec openroad -no_init -no_splash -threads 2 -exit [file dirname [info script]]/worst_paths_session.tcl \
      >@ stdout 2>@ stderr} message]} {
    fail "the $check session at $corner failed: $message"
  }
}

# Read the rows of both sessions
set header {slack_ps depth rvt lvt slvt check start_unit end_unit start end}
foreach {check corner parasitics} $sessions {
  set file [readable $work/${check}_$corner.tsv]
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne [join $header \t]} {
    fail "$file does not begin with the header of the rows"
  }
  set rows($check) {}
  set ends {}
  set previous -inf
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields slack depth rvt lvt slvt
    if {[llength $fields] != [llength $header] || ![string is double -strict $slack]
        || ![string is digit -strict $depth] || ![string is digit -strict $rvt]
        || ![string is digit -strict $lvt] || ![string is digit -strict $slvt]} {
      fail "unparsed line $number of $file: $line"
    }
    if {$rvt + $lvt + $slvt - $depth ni {0 1}} {
      fail "line $number of $file counts $depth logic cells but [expr {$rvt + $lvt + $slvt}] flavors"
    }
    if {$slack < $previous} {
      fail "line $number of $file is out of slack order"
    }
    set previous $slack
    set finish [lindex $fields end]
    if {[dict exists $ends $finish]} {
      fail "$file names the endpoint $finish twice"
    }
    dict set ends $finish 1
    lappend rows($check) [lreplace $fields 0 0 [format %.1f $slack]]
  }
  if {[llength $rows($check)] != $count} {
    fail "$file holds [llength $rows($check)] $check paths, not $count"
  }
}

# Format one list as columns
proc list_lines {rows} {
  set head {"Slack (ps)" Depth RVT LVT SLVT Check "Start unit" "End unit" "Start point" "End point"}
  set widths {}
  foreach column $head {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach field $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
      incr index
    }
  }
  set lines {}
  foreach row [list $head {*}$rows] {
    set cells {}
    foreach field [lrange $row 0 end-1] width [lrange $widths 0 end-1] align {r r r r r l l l l} {
      lappend cells [format [expr {$align eq "r" ? "%${width}s" : "%-${width}s"}] $field]
    }
    lappend lines "[join $cells {  }]  [lindex $row end]"
  }
  return $lines
}

# Write the excerpt
set lines [list \
  "Generated by scripts/worst_paths.tcl from run $run, layout [shown $database],\
    parasitics [shown $slow_parasitics] and [shown $fast_parasitics], functional mode, core period $period ps." \
  "One path per endpoint, the worst. Depth counts the combinational cells of the data path. RVT, LVT and\
    SLVT count those cells and the launching register by threshold flavor." \
  "" \
  "Setup at SS, the $count worst endpoints" \
  {*}[list_lines $rows(setup)] \
  "" \
  "Hold at FF, the $count worst endpoints" \
  {*}[list_lines $rows(hold)]]
file mkdir [file dirname $table]
set handle [open $table.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $table.partial $table
puts [join $lines \n]
puts "worst_paths: wrote $table in [expr {[clock seconds] - $started}] s"
