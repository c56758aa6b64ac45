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

# Units by instance path
# A key is the path without bus indices, cut after the unit's own level. The searcher top and
# fngr_top keep their own registers, so their keys are the bare u_core and u_fingers.
set units {
  west_input     "West input register"  {u_west_in}
  capture        "Capture"              {u_core.u_capture u_core.u_capture_gate}
  sample_buffer  "Sample buffer"        {u_core.u_sample_buffer}
  window         "Window"               {u_core.u_window u_core.u_window_gate}
  lanes          "Lanes"                {u_core.g_lane u_core.u_lane_gate}
  accumulate     "Accumulate"           {u_core.u_accumulate_0 u_core.u_accumulate_1 u_core.u_accumulate_2 u_core.u_accumulate_3}
  register_file  "Register file"        {u_core.u_bank_0 u_core.u_bank_1 u_core.u_bank_2 u_core.u_bank_3 u_core.g_file_gate}
  sequencer      "Sequencer"            {u_core.u_sequencer u_start_check}
  peak_sorter    "Peak sorter"          {u_core.u_peak_sorter}
  result_buffer  "Result buffer"        {u_core.u_result_buffer}
  searcher_top   "Searcher top"         {u_core}
  fingers        "Fingers"              {u_fingers.g_finger}
  combiner       "Combiner"             {u_fingers.u_combiner u_fingers}
  ahb_slave      "AHB slave"            {u_ahb}
  bridge         "Bridge"               {u_bridge_fabric u_bridge_core u_request_sync u_acknowledge_sync}
  core_registers "Core registers"       {u_core_regs}
  fabric_status  "Fabric status"        {u_fabric_status u_status_sync u_core_reset_status_sync}
  resets         "Reset synchronizers"  {u_core_reset_sync u_fabric_reset_sync fabric_rst_n_q}
}
set unit_names {}
foreach {unit label keys} $units {
  lappend unit_names $unit
  set named($unit) 0
  set unit_label($unit) $label
  foreach key $keys {
    set unit_of_key($key) $unit
  }
}

proc unit_of {name} {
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
  return ""
}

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

# Sort the instances
# Flops, clock gates and macros carry their unit in their names and anchor the attribution.
# Physical-only cells (taps, end caps, fillers) belong to no unit and are left out.
set anchors 0
set logic {}
set physical 0
set unplaced 0
set nameless 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set inst_of($id) $inst
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind($id) macro
  } elseif {[string match ICG* $master_name]} {
    set kind($id) gate
  } elseif {[$master isSequential] || [string match *DFF* $master_name] || [string match SDF* $master_name]} {
    set kind($id) register
  } else {
    set kind($id) logic
    lappend logic $id
    continue
  }

  # Treat a register with a netlist name like logic
  # Synthesis leaves a few registers without their RTL name (eight in run route-24), so they
  # carry no unit and are attributed by their neighbours.
  if {[regexp {^_[0-9]+_$} $name]} {
    lappend logic $id
    incr nameless
    continue
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    fail "$kind($id) $name belongs to no unit"
  }
  set owner($id) $unit
  incr anchors
  incr named($unit)
}
if {$unplaced > 0} {
  fail "$unplaced cells of $database are not placed"
}
foreach unit $unit_names {
  if {$named($unit) == 0} {
    fail "unit $unit ($unit_label($unit)) has no named register, clock gate or macro in $database"
  }
}
puts "unit_extent: $anchors named registers, clock gates and macros, [llength $logic] logic cells and unnamed registers ($nameless registers), $physical physical cells left out"

# Collect drivers and loads of every signal net
# Clock pins are skipped, so the clock nets join no cells.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_id [$net getId]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set id [[$iterm getInst] getId]
    if {![info exists kind($id)]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $id
      lappend out_nets($id) $net_id
    } elseif {[$iterm isInputSignal]} {
      lappend loads $id
      lappend in_nets($id) $net_id
    }
  }
  set net_drivers($net_id) $drivers
  set net_loads($net_id) $loads
}

proc fanin {id} {
  set found {}
  if {[info exists ::in_nets($id)]} {
    foreach net_id $::in_nets($id) {
      lappend found {*}$::net_drivers($net_id)
    }
  }
  return $found
}

proc fanout {id} {
  set found {}
  if {[info exists ::out_nets($id)]} {
    foreach net_id $::out_nets($id) {
      lappend found {*}$::net_loads($net_id)
    }
  }
  return $found
}

# Attribute each logic cell to the unit owning most registers within two levels
# The search stops at registers, clock gates and macros. A tie goes to the unit with more of
# them at the first level, and a tie there too leaves the cell unattributed.
set no_anchor 0
set tied 0
foreach id $logic {
  set near {}
  set far {}
  foreach {direction first} [list fanin [fanin $id] fanout [fanout $id]] {
    foreach neighbour $first {
      if {[info exists owner($neighbour)]} {
        dict set near $neighbour 1
      } else {
        foreach second [$direction $neighbour] {
          if {[info exists owner($second)]} {
            dict set far $second 1
          }
        }
      }
    }
  }
  set votes {}
  set first_votes {}
  foreach anchor [dict keys [dict merge $far $near]] {
    dict incr votes $owner($anchor)
  }
  foreach anchor [dict keys $near] {
    dict incr first_votes $owner($anchor)
  }
  if {[dict size $votes] == 0} {
    incr no_anchor
    continue
  }
  set ranked {}
  dict for {unit count} $votes {
    set first_count [expr {[dict exists $first_votes $unit] ? [dict get $first_votes $unit] : 0}]
    lappend ranked [list $unit $count $first_count]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranked]]
  set best [lindex $ranked 0]
  if {[llength $ranked] > 1} {
    set next [lindex $ranked 1]
    if {[lindex $best 1] == [lindex $next 1] && [lindex $best 2] == [lindex $next 2]} {
      incr tied
      continue
    }
  }
  set owner($id) [lindex $best 0]
}
set unattributed [expr {$no_anchor + $tied}]
puts [format "unit_extent: %d of %d logic cells unattributed (%.1f%%): %d with no register within two levels, %d tied" \
  $unattributed [llength $logic] [expr {100.0 * $unattributed / max(1, [llength $logic])}] $no_anchor $tied]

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
