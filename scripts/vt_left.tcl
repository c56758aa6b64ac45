# Cells left at LVT and SLVT

set started [clock seconds]

set script_label vt_left
source [file join [file dirname [info script]] script_setup.tcl]

# Collect the files
set mode func
set corner SS
set database [readable [setting VT_LEFT_ODB]]
set parasitics [readable [setting VT_LEFT_SPEF]]
set out [setting VT_LEFT_OUT]
file mkdir $out
source [file dirname [info script]]/timing_session.tcl
set libraries [timing_libraries $corner [setting VT_LEFT_LIB_DIR] [setting VT_LEFT_PATCHED_DIR]]

# Open the session
puts "vt_left: mode $mode, corner $corner"
open_timing_session vt_left $mode $corner $database $parasitics $libraries
set block [ord::get_db_block]

# Sort the standard cells by flavor
# Physical-only cells are told apart as in the unit attribution, and macros are left out. The
# flavors are read before the timing checks, because a cell without Liberty would fail those first.
set standard {}
set unknown {}
set physical 0
set macros 0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set master_name [$master getName]
  switch -regexp -- $master_name {
    {_ASAP7_75t_SL$} { set flavor SLVT }
    {_ASAP7_75t_L$} { set flavor LVT }
    {_ASAP7_75t_R$} { set flavor RVT }
    default {
      lappend unknown $master_name
      continue
    }
  }
  lappend standard [list $inst $db_inst $master_name $flavor]
}
if {[llength $unknown] > 0} {
  set count [expr {[llength $standard] + [llength $unknown]}]
  fail "no flavor suffix on the masters of [llength $unknown] of $count standard cells,\
    such as [lrange [lsort -unique $unknown] 0 9]"
}
if {[llength $standard] == 0} {
  fail "$database holds no standard cell"
}
puts "vt_left: [llength $standard] standard cells, $physical physical-only cells and $macros macros left out"

# Check the parasitics and the constraints
source [file dirname [info script]]/parasitic_coverage.tcl
check_parasitic_coverage vt_left $parasitics
check_timing_setup vt_left $corner $out/check_setup.rpt

# Attribute the cells to units
# The clock tree is a group of its own, as in the power split.
source [file dirname [info script]]/unit_attribution.tcl
namespace upvar unit_attribution names unit_names label unit_label owner owner
if {[catch {unit_attribution::sort_cells $block $database} counts]} {
  fail $counts
}
unit_attribution::link_nets $block
unit_attribution::vote
set clock_tree [unit_attribution::clock_tree]
foreach id $clock_tree {
  set owner($id) clock_tree
}
set unit_label(clock_tree) "Clock tree"
set unit_label(unattributed) "Unattributed"
set unit_order [concat $unit_names clock_tree unattributed]
puts "vt_left: [llength $clock_tree] clock tree cells"

# Worst setup slack over the pins off the clock network, in ps, or "-" without a finite one
proc instance_slack {pins} {
  set worst ""
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

# Classify the cells left and time them
# The classes follow the candidate rules of the leakage ECO: reset cells first, then the clock
# network, then registers.
puts "vt_left: timing the cells left at LVT and SLVT"
set classes {clock reset flop logic}
set rows {}
set rvt_count {}
set unit_count {}
foreach cell $standard {
  lassign $cell inst db_inst master_name flavor
  set id [$db_inst getId]
  set unit [expr {[info exists owner($id)] ? $owner($id) : "unattributed"}]
  dict incr unit_count $unit
  if {$flavor eq "RVT"} {
    dict incr rvt_count $unit
    continue
  }
  set name [$db_inst getName]
  set pins [get_pins -quiet -of_objects $inst]
  set on_clock 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set on_clock 1
    }
  }
  set master [$db_inst getMaster]
  if {[$db_inst isDoNotTouch] || [string match reset_delay_* $name]} {
    set class reset
  } elseif {$on_clock || [string match ICG* $master_name]} {
    set class clock
  } elseif {[$master isSequential] || [string match *DFF* $master_name] || [string match SDF* $master_name]} {
    set class flop
  } else {
    set class logic
  }
  lappend rows [list $name $master_name $flavor $unit $class [instance_slack $pins]]
}
set rows [lsort -index 0 $rows]
set timed 0
foreach row $rows {
  if {[lindex $row 5] ne "-"} {
    incr timed
  }
}
if {[llength $rows] > 0 && $timed == 0} {
  fail "none of the [llength $rows] cells left at LVT and SLVT has a finite setup slack"
}
puts "vt_left: [llength $rows] cells left at LVT and SLVT, $timed of them with a finite setup slack"

# Write the table
set table_file $out/vt_left.tsv
set handle [open $table_file.partial w]
puts $handle "# Written by scripts/vt_left.tcl from $database in mode $mode at $corner, slack in ps"
puts $handle [join {instance master flavor unit class slack_ps} \t]
foreach row $rows {
  lassign $row name master_name flavor unit class slack
  if {$slack ne "-"} {
    set slack [format %.3f $slack]
  }
  puts $handle [join [list $name $master_name $flavor $unit $class $slack] \t]
}
close $handle
file rename -force $table_file.partial $table_file

# Slack bins of a list of slacks, then the median
proc distribution {slacks} {
  set bins [dict create low 0 near 0 mid 0 high 0 none 0]
  set finite {}
  foreach slack $slacks {
    if {$slack eq "-"} {
      dict incr bins none
      continue
    }
    lappend finite $slack
    if {$slack < 20} {
      dict incr bins low
    } elseif {$slack < 50} {
      dict incr bins near
    } elseif {$slack < 100} {
      dict incr bins mid
    } else {
      dict incr bins high
    }
  }
  set count [llength $finite]
  if {$count == 0} {
    set median -
  } else {
    set finite [lsort -real $finite]
    set middle [expr {$count / 2}]
    if {$count % 2} {
      set median [lindex $finite $middle]
    } else {
      set median [expr {([lindex $finite [expr {$middle - 1}]] + [lindex $finite $middle]) / 2.0}]
    }
    set median [format %.1f $median]
  }
  return [list [llength $slacks] {*}[dict values $bins] $median]
}

# Gather the counts and slacks
set left_count {}
set slack_of {}
foreach row $rows {
  lassign $row name master_name flavor unit class slack
  dict incr left_count [list $unit $flavor $class]
  dict incr left_count [list all $flavor $class]
  dict lappend slack_of [list $unit $class] $slack
  dict lappend slack_of [list $flavor $class] $slack
}

proc left {unit flavor class} {
  set key [list $unit $flavor $class]
  if {[dict exists $::left_count $key]} {
    return [dict get $::left_count $key]
  }
  return 0
}

proc share {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

# Cells by flavor and unit
set text "Cells left at LVT and SLVT in $database\n"
append text "Mode $mode at $corner, [llength $rows] cells left, slack in ps over the pins off the clock network\n\n"
set line_format "%-22s %7s %7s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %8s"
append text [format $line_format "" "" "" "LVT" "" "" "" "" "SLVT" "" "" "" "" ""]\n
append text [format $line_format Unit Cells RVT clock reset flop logic all clock reset flop logic all "RVT share"]\n
set total_cells 0
set total_rvt 0
foreach unit [concat $unit_order all] {
  if {$unit eq "all"} {
    set cells $total_cells
    set rvt $total_rvt
    set text_label Total
  } else {
    if {![dict exists $unit_count $unit]} {
      continue
    }
    set cells [dict get $unit_count $unit]
    set rvt [expr {[dict exists $rvt_count $unit] ? [dict get $rvt_count $unit] : 0}]
    incr total_cells $cells
    incr total_rvt $rvt
    set text_label $unit_label($unit)
  }
  set values [list $text_label $cells $rvt]
  foreach flavor {LVT SLVT} {
    set sum 0
    foreach class $classes {
      lappend values [left $unit $flavor $class]
      incr sum [left $unit $flavor $class]
    }
    lappend values $sum
  }
  lappend values [share $rvt $cells]
  append text [format $line_format {*}$values]\n
}

# Slack of the logic and flops left, by unit and by flavor
set line_format "%-22s %-6s %7s %7s %7s %7s %7s %7s %8s"
set header [format $line_format "" Class Cells "<20" "20-50" "50-100" ">=100" "none" Median]
append text "\nSetup slack of the logic and flops left at LVT and SLVT, by unit\n$header\n"
foreach unit $unit_order {
  foreach class {logic flop} {
    if {[dict exists $slack_of [list $unit $class]]} {
      append text [format $line_format $unit_label($unit) $class {*}[distribution [dict get $slack_of [list $unit $class]]]]\n
    }
  }
}
append text "\nSetup slack of the cells left, by flavor over the block\n[format $line_format Flavor Class Cells "<20" "20-50" "50-100" ">=100" "none" Median]\n"
foreach flavor {LVT SLVT} {
  foreach class $classes {
    if {[dict exists $slack_of [list $flavor $class]]} {
      append text [format $line_format $flavor $class {*}[distribution [dict get $slack_of [list $flavor $class]]]]\n
    }
  }
}

# Write the summary
set summary_file $out/summary.txt
set handle [open $summary_file w]
puts -nonewline $handle $text
close $handle
puts $text
puts "vt_left: wrote $table_file and $summary_file in [expr {[clock seconds] - $started}] s"
