# Scan capture timing

set script_label capture_timing
source [file join [file dirname [info script]] script_setup.tcl]

# List the sections that every run must report, by check and corner
set required {
  setup {SS {clock core_clk clock fabric_clk group core_clk group fabric_clk group {path delay}}}
  hold {SS {clock core_clk clock fabric_clk group core_clk group fabric_clk}
        FF {clock core_clk clock fabric_clk group core_clk group fabric_clk}}
}

set step [setting CAPTURE_STEP]
if {$step ni {corner table}} {
  fail "CAPTURE_STEP is $step, not corner or table"
}

if {$step eq "table"} {
  set work [setting CAPTURE_WORK]
  set table [setting CAPTURE_TABLE]

  # Read the rows of both corners
  set rows {}
  foreach corner {SS FF} {
    set file [readable $work/$corner/slacks.tsv]
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      set fields [split $line \t]
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]
          || [lindex $fields 0] ni {setup hold period} || [lindex $fields 1] ne $corner} {
        fail "unparsed line $number of $file: $line"
      }
      dict set rows [lrange $fields 0 3] [lrange $fields 4 6]
    }
    close $handle
  }

  # Check that every section is there and met
  set periods {}
  foreach clock {core_clk fabric_clk} {
    foreach corner {SS FF} {
      set key [list period $corner clock $clock]
      if {![dict exists $rows $key]} {
        fail "no period of $clock at $corner in $work/$corner/slacks.tsv"
      }
      set period [lindex [dict get $rows $key] 0]
      if {[dict exists $periods $clock] && [dict get $periods $clock] != $period} {
        fail "$clock has [dict get $periods $clock] ps at SS and $period ps at FF"
      }
      dict set periods $clock $period
    }
  }
  set lines {}
  foreach check {setup hold} {
    foreach {corner sections} [dict get $required $check] {
      foreach {kind name} $sections {
        set key [list $check $corner $kind $name]
        if {![dict exists $rows $key]} {
          fail "no $check section for $kind $name at $corner in $work/$corner/slacks.tsv"
        }
        lassign [dict get $rows $key] slack start end
        if {$slack < 0} {
          fail "$check at $corner on $kind $name: slack $slack ps from $start to $end"
        }
        lappend lines [format "%-6s %-6s %-6s %-11s %10.1f  %s -> %s" $check $corner $kind $name $slack $start $end]
      }
    }
  }

  # Write the table
  set text "Scan capture timing (test_mode 1, scan_en 0), core_clk [dict get $periods core_clk] ps,\
    fabric_clk [dict get $periods fabric_clk] ps\n\n"
  append text [format "%-6s %-6s %-6s %-11s %10s  %s\n" Check Corner Kind Name "Slack (ps)" "Worst path"]
  append text [join $lines \n]
  set handle [open $table w]
  puts $handle $text
  close $handle
  puts $text
  puts "capture_timing: every section met, wrote $table"
  exit 0
}

set corner [setting CAPTURE_CORNER]
set checks [setting CAPTURE_CHECKS]
set out [setting CAPTURE_OUT]
file mkdir $out

# Collect the corner's files
set database [readable [setting CAPTURE_ODB]]
set parasitics [readable [setting CAPTURE_SPEF]]
source [file dirname [info script]]/timing_session.tcl
set libraries [timing_libraries $corner [setting CAPTURE_LIB_DIR] [setting CAPTURE_PATCHED_DIR]]

# Read the layout and constrain the capture mode
open_timing_session capture_timing capture $corner $database $parasitics $libraries
if {[info exists ::env(CAPTURE_EDIT)]} {
  puts "capture_timing: applying $::env(CAPTURE_EDIT)"
  source [readable $::env(CAPTURE_EDIT)]
}

# Check that the parasitics cover the layout
source [file dirname [info script]]/parasitic_coverage.tcl
check_parasitic_coverage capture_timing $parasitics

# Record the clock periods
set rows {}
foreach name {core_clk fabric_clk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "the constraints define no clock $name"
  }
  set period [expr {[get_property $clock period]}]
  puts "capture_timing: $name period $period ps"
  lappend rows [list period $corner clock $name [format %.2f $period] - -]
}

# Check for unclocked registers and unconstrained endpoints
check_timing_setup capture_timing $corner $out/check_setup.rpt

# Find the worst path of each section
# Each section is reported as text too, one path for each path group and the worst first, and the
# first slack printed there must equal the one found.
set paths $out/paths.rpt
set handle [open $paths w]
foreach check $checks {
  if {![dict exists $required $check $corner]} {
    fail "no $check sections are defined for $corner"
  }
  set side [dict get {setup max hold min} $check]
  foreach {kind name} [dict get $required $check $corner] {
    if {$kind eq "clock"} {
      set filter [list -to [get_clocks $name]]
    } elseif {[sta::is_path_group_name $name]} {
      set filter [list -path_group [list $name]]
    } else {
      fail "no $check section for group $name at $corner: the timer has no such path group"
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$filter]
    if {[llength $ends] == 0} {
      fail "no $check section for $kind $name at $corner: no path found"
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]

    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 {*}$filter
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> printed]} {
      fail "cannot read the slack of the $check report for $kind $name at $corner"
    }
    if {abs($printed - $slack) > 0.01} {
      fail "the $check report for $kind $name at $corner prints $printed ps, the search found $slack ps"
    }
    puts $handle "Section: $check at $corner, $kind $name"
    puts $handle $text
    puts [format "capture_timing: %-5s %s %-5s %-11s %9.2f ps  %s -> %s" $check $corner $kind $name $slack $start $finish]
    lappend rows [list $check $corner $kind $name [format %.2f $slack] $start $finish]
  }
}
close $handle
puts "capture_timing: wrote $paths"

# Write the rows and judge them
set handle [open $out/slacks.tsv w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
foreach row $rows {
  lassign $row check _ kind name slack start finish
  if {$check ne "period" && $slack < 0} {
    fail "$check at $corner on $kind $name: slack $slack ps from $start to $finish"
  }
}
puts "capture_timing: every section met at $corner, wrote $out/slacks.tsv"
