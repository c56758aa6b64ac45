# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire figure (51 ohm/um) is well above M5's, where the tree's trunks go.
set_wire_rc -clock -layer M5

# Move each SRAM clock gate next to its macro's clock pin
# The gate drives only the macro, so a long wire after it adds its delay to the macro clock alone.
# The macro's clock pin takes 25 fF, so the gate is sized up from x1.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gap [ord::microns_to_dbu 0.3]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "Clock tree: [$inst getName]/clk is not driven by a clock gate"
  }
  $gate swapMaster $gate_master
  set halo [[$inst getHalo] xMin]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo + $gap}]
  }
  set y [expr {[lindex $row_origin 1] + (($pin_y - [lindex $row_origin 1]) / $row_height) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Take the gate off the clock until the tree is built
  # The tree builder would put the gates on a tree of their own, apart from the registers'
  # leaves. After the tree is built, each gate gets a leaf buffer of its own on the register tree,
  # so the macro is clocked one gate behind its neighbouring registers.
  set clock_pin [$gate findITerm CLK]
  lappend ::sram_clock_gates [list [$gate getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
  puts [format "Clock tree: %s moved to (%.2f, %.2f) and taken off the clock" [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Place each synchronizer stage beside the stage that it feeds, where a grade asks for it
# In run 1200-d the placer drew the first stage of u_core_reset_status_sync 80 um away from the
# second, toward the core reset tree that feeds it, and its clock pin ended at 83 ps of slew at TT
# against sign-off's 60 ps. The stage's data input is bounded by a core period with more than
# 400 ps to spare, so the long wire moves to where it costs nothing.
# Synthesis maps the flops with an inverted output, so the path to the next stage can pass an
# inverter and a repair buffer.
proc next_sync_stage {inst synchronizer} {
  set frontier [list $inst]
  for {set level 0} {$level < 4} {incr level} {
    set reached {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {[string match "$synchronizer.stage*" [$load getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              return $load
            }
            continue
          }
          set inputs 0
          foreach pin [$load getITerms] {
            if {[$pin isInputSignal]} {
              incr inputs
            }
          }
          if {$inputs == 1 && [$iterm isInputSignal]} {
            lappend reached $load
          }
        }
      }
    }
    set frontier $reached
  }
  return ""
}

if {[info exists ::env(MANGROVE_SYNC_TOGETHER)] && $::env(MANGROVE_SYNC_TOGETHER)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.stage} $name -> synchronizer]} {
      continue
    }
    set next [next_sync_stage $inst $synchronizer]
    if {$next eq ""} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    lassign [$next getLocation] x y
    set x [expr {$x + [[$next getMaster] getWidth]}]
    $inst setLocation $x $y
    puts [format "Clock tree: %s moved %.1f um to beside %s" $name \
      [ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]] [$next getName]]
  }

  # Legalize before the tree is built
  # A stage left on another cell's site lost its clock pin's connection in the tree builder.
  detailed_placement
}
