# Unit extents on the placed layout

set project [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(UNIT_ODB)]} {
  set database $::env(UNIT_ODB)
} else {
  set database $project/build/flow/results/asap7/mangrove_srch/base/3_place.odb
}
if {[info exists ::env(UNIT_OUT)]} {
  set out_dir $::env(UNIT_OUT)
} else {
  set out_dir $project/build/units
}

proc fail {message} {
  puts "unit_extent: FAIL: $message"
  exit 1
}

source [file dirname [info script]]/unit_attribution.tcl
namespace upvar unit_attribution names unit_names label unit_label named named kind kind owner owner inst_of inst_of

# Read the database
if {![file readable $database]} {
  fail "cannot read $database"
}
puts "unit_extent: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Sort the instances and attribute the logic
if {[catch {unit_attribution::sort_cells $block $database} counts]} {
  fail $counts
}
puts "unit_extent: [dict get $counts anchors] named registers, clock gates and macros, [dict get $counts logic] logic cells and unnamed registers ([dict get $counts nameless] registers), [dict get $counts physical] physical cells left out"
unit_attribution::link_nets $block
set votes [unit_attribution::vote]
set no_anchor [dict get $votes no_anchor]
set tied [dict get $votes tied]
set logic_count [dict get $counts logic]
set unattributed [expr {$no_anchor + $tied}]
puts [format "unit_extent: %d of %d logic cells unattributed (%.1f%%): %d with no register within two levels, %d tied" \
  $unattributed $logic_count [expr {100.0 * $unattributed / max(1, $logic_count)}] $no_anchor $tied]

# Gather each unit's cells
foreach unit $unit_names {
  set registers($unit) 0
  set macros($unit) 0
  set area($unit) 0.0
  set xs($unit) {}
  set ys($unit) {}
  set lows($unit) {}
  set highs($unit) {}
}
set cell_lines {}
foreach id [lsort -integer [array names inst_of]] {
  set inst $inst_of($id)
  if {![info exists owner($id)]} {
    set box [$inst getBBox]
    lappend cell_lines [format "cell\tunattributed\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind($id) \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    continue
  }
  set unit $owner($id)
  if {$kind($id) eq "macro"} {
    incr macros($unit)
    continue
  }
  if {$kind($id) eq "register"} {
    incr registers($unit)
  }
  set box [$inst getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  set area($unit) [expr {$area($unit) + ($x2 - $x1) * ($y2 - $y1)}]
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  lappend xs($unit) $x
  lappend ys($unit) $y
  lappend lows($unit) [list $x1 $y1]
  lappend highs($unit) [list $x2 $y2]
  lappend cell_lines [format "cell\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $unit $kind($id) $x1 $y1 $x2 $y2]
}

# Measure the bounding box and the 90% box
# The 90% box trims 5% of the cell centers from each side in x and in y separately, so it holds
# somewhat fewer than 90% of the cells. The share inside is reported beside it.
set rows {}
set total_cells 0
foreach unit $unit_names {
  set count [llength $xs($unit)]
  incr total_cells $count
  set box_x1 [tcl::mathfunc::min {*}[lmap point $lows($unit) {lindex $point 0}]]
  set box_y1 [tcl::mathfunc::min {*}[lmap point $lows($unit) {lindex $point 1}]]
  set box_x2 [tcl::mathfunc::max {*}[lmap point $highs($unit) {lindex $point 0}]]
  set box_y2 [tcl::mathfunc::max {*}[lmap point $highs($unit) {lindex $point 1}]]
  set trim [expr {int(0.05 * $count)}]
  set sorted_x [lsort -real $xs($unit)]
  set sorted_y [lsort -real $ys($unit)]
  set trim_x1 [lindex $sorted_x $trim]
  set trim_x2 [lindex $sorted_x end-$trim]
  set trim_y1 [lindex $sorted_y $trim]
  set trim_y2 [lindex $sorted_y end-$trim]
  set inside 0
  foreach x $xs($unit) y $ys($unit) {
    if {$x >= $trim_x1 && $x <= $trim_x2 && $y >= $trim_y1 && $y <= $trim_y2} {
      incr inside
    }
  }
  lappend rows [list $unit $unit_label($unit) $registers($unit) $count $macros($unit) $area($unit) \
    $box_x1 $box_y1 $box_x2 $box_y2 $trim_x1 $trim_y1 $trim_x2 $trim_y2 [expr {100.0 * $inside / $count}]]
}

# Print the table
set rule [string repeat - 124]
puts $rule
puts [format "%-21s %9s %7s %6s %9s  %-27s  %-27s %6s" Unit Registers Cells Macros "Area um2" "Bounding box (um)" "90% box (um)" Inside]
puts $rule
foreach row $rows {
  lassign $row unit label register_count count macro_count cell_area bx1 by1 bx2 by2 tx1 ty1 tx2 ty2 inside
  puts [format "%-21s %9d %7d %6d %9.1f  %5.1f %5.1f to %5.1f %5.1f  %5.1f %5.1f to %5.1f %5.1f %5.1f%%" \
    $label $register_count $count $macro_count $cell_area $bx1 $by1 $bx2 $by2 $tx1 $ty1 $tx2 $ty2 $inside]
}
puts $rule
puts [format "%-21s %9s %7d" "Attributed" "" $total_cells]
puts [format "%-21s %9s %7d" "Unattributed" "" $unattributed]
puts $rule

# Write the table and the cell list
file mkdir $out_dir
set extent_file $out_dir/unit_extent.tsv
set stream [open $extent_file w]
puts $stream "# Written by scripts/unit_extent.tcl from $database"
puts $stream [join {unit label registers cells macros area_um2 box_x1 box_y1 box_x2 box_y2 box90_x1 box90_y1 box90_x2 box90_y2 inside90_percent} \t]
foreach row $rows {
  lassign $row unit label register_count count macro_count cell_area bx1 by1 bx2 by2 tx1 ty1 tx2 ty2 inside
  puts $stream [format "%s\t%s\t%d\t%d\t%d\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f" \
    $unit $label $register_count $count $macro_count $cell_area $bx1 $by1 $bx2 $by2 $tx1 $ty1 $tx2 $ty2 $inside]
}
puts $stream [format "unattributed\tUnattributed\t0\t%d\t0\t0\t0\t0\t0\t0\t0\t0\t0\t0\t0" $unattributed]
close $stream
puts "unit_extent: wrote $extent_file"

# Write the outline, macros, pins and cells for the floorplan picture
set layout_file $out_dir/unit_layout.tsv
set stream [open $layout_file w]
puts $stream "# Written by scripts/unit_extent.tcl from $database"
puts $stream [join {kind name detail x1 y1 x2 y2} \t]
foreach {kind_name rect} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $stream [format "%s\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" $kind_name [$block getName] \
    [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "macro\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] \
      [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $stream [format "pin\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ {}} [$bterm getName]] \
      [$bpin getPlacementStatus] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    incr pin_count
  }
}
puts $stream [join $cell_lines \n]
close $stream
puts "unit_extent: wrote $layout_file ($pin_count signal pins, [llength $cell_lines] cells)"
