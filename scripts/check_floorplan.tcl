# Floorplan and scan check

# Run it through the flow (make run RUN_SCRIPT=scripts/check_floorplan.tcl) so that the flow's
# settings are in the environment. CHECK_ODB names another database, 3_3_place_gp.odb by default.
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline and the utilization
# Scan flops, taps and port buffers come on top of the synthesized area that sized the core.
set target $::env(FLOORPLAN_UTILIZATION)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {$utilization >= $target - 1 && $utilization <= $target + 6}] \
  [format "%.1f%% of the core against a floorplan target of %s%% (allowed %s to %s)" $utilization $target [expr {$target - 1}] [expr {$target + 6}]]
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - $::env(FLOORPLAN_ASPECT)) < 0.02}] [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

# Check the macro orientations and places
set sample_banks [instances_of $block fakeram_256x64]
set result_banks [instances_of $block fakeram7_64x28]
set orientations {}
set north 1
foreach inst $sample_banks {
  lappend orientations [$inst getOrient]
  if {[$core yMax] - [[$inst getBBox] yMax] > [ord::microns_to_dbu 2.2]} {
    set north 0
  }
}
result sample_banks [expr {$orientations eq {MY R0 MY R0} && $north}] \
  "orientations $orientations, [expr {$north ? "all" : "not all"}] against the north edge"
set result_orientations {}
set east 1
foreach inst $result_banks {
  lappend result_orientations [$inst getOrient]
  if {[um [[$inst getBBox] xMin]] < 0.67 * $die_width} {
    set east 0
  }
}
result result_banks [expr {$result_orientations eq {R0 R0} && $east}] \
  "orientations $result_orientations, [expr {$east ? "in" : "not in"}] the east strip"

# Check that every macro is legal
# A macro must lie inside the core, overlap no other macro, be fixed, and sit on the manufacturing grid.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macros [concat $sample_banks $result_banks]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend illegal "$name off the grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
result macro_legality [expr {[llength $illegal] == 0}] "[llength $macros] macros, faults: {$illegal}"

# Check the halos and the channel blockages
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set missing {}
foreach inst [concat $sample_banks $result_banks] {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x || [um [$halo yMin]] < $halo_y
      || [um [$halo xMax]] < $halo_x || [um [$halo yMax]] < $halo_y} {
    lappend missing [$inst getName]
  }
}
result halos [expr {[llength $missing] == 0}] \
  "[expr {[llength $sample_banks] + [llength $result_banks] - [llength $missing]}] macros with a halo of at least $halo_x um, missing on {$missing}"
set covered 0
foreach {left right} $sample_banks {
  set channel_lx [[$left getBBox] xMax]
  set channel_ux [[$right getBBox] xMin]
  set channel_ly [[$left getBBox] yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $channel_lx && [$box xMax] <= $channel_ux && [$box yMin] < $channel_ly} {
      incr covered
      break
    }
  }
}
result channel_blockages [expr {$covered == [llength $sample_banks] / 2}] "$covered of [expr {[llength $sample_banks] / 2}] pin channels have a soft blockage over their mouth"

# Check the pin sides
set misplaced {}
proc supply_port {bterm} {
  set net [$bterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[supply_port $bterm]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] / $die_height}]
  if {[string match west_* $name]} {
    set planned [expr {$x < 0.01 && $y > 0.35 && $y < 0.65}]
  } elseif {[string match east_* $name]} {
    set planned [expr {$x > 0.99}]
  } elseif {[string match ahb_* $name]} {
    set planned [expr {$y > 0.99 && $x > 0.66}]
  } else {
    set planned [expr {$y < 0.01 && $x > 0.35 && $x < 0.65}]
  }
  if {!$planned} {
    lappend misplaced $name
  }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their planned side: [lrange $misplaced 0 5]"

# Trace the scan chains from scan_in through SI and QN to scan_out
# Repair buffers may stand anywhere between two stages, so each hop searches the buffer tree.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc next_stage {net} {
  foreach branch [buffer_tree $net] {
    foreach iterm [$branch getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
    }
  }
  return NULL
}

proc reaches_port {net name} {
  foreach branch [buffer_tree $net] {
    foreach bterm [$branch getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
  }
  return 0
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find whether a flop samples another clock's register or an asynchronous reset within a few gates,
# as a synchronizer's first stage does
proc first_stage {inst clock} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 5 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_rst_n" || ([$bterm getName] eq "fabric_rst_n" && $clock ne "fabric_clk")} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
          if {[clock_root $source] ne $clock} {
            return 1
          }
        } elseif {![[$source getMaster] isBlock]} {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set chains 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  while {$net ne "NULL" && [set stage [next_stage $net]] ne "NULL" && $length <= $scan_flops} {
    incr length
    set last $stage
    dict set clocks [clock_root $stage] 1
    set net [[$stage findITerm QN] getNet]
  }
  set complete [expr {$length > 0 && $net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
  set single [expr {[dict size $clocks] == 1}]
  set synchronizer [expr {$last ne "NULL" && [first_stage $last [clock_root $last]]}]
  if {$complete && $single && !$synchronizer} {
    incr chains
    incr flops $length
  }
  puts [format "check_floorplan: chain %d: %d flops, %s, clocks {%s}%s" $index $length \
    [expr {$complete ? "reaches scan_out\[$index\]" : "open"}] [dict keys $clocks] \
    [expr {$synchronizer ? ", ends on a synchronizer first stage" : ""}]]
}
result scan_chains [expr {$chains == $::env(SCAN_CHAINS) && $flops == $scan_flops}] \
  "$chains of $::env(SCAN_CHAINS) chains complete in one clock each, holding $flops of $scan_flops scan flops"

# Check the routing and supply layers
set tech [ord::get_db_tech]
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set supply [supply_port $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$supply && ($level < $min_layer || $level > $max_layer)} {
        lappend high [$bterm getName]
      }
    }
  }
}
result signal_layers [expr {"$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" eq "M2-M7" && [llength $high] == 0}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high] signal pins outside"
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  result supply_$supply [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict exists $layers M5] && [dict keys $pin_layers] eq "M9"}] \
    "straps on {[lsort [dict keys $layers]]}, pins on {[dict keys $pin_layers]}"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
