# Block outline

# The outline is fixed in flow/config.mk at the size that the synthesized area gave at RTL freeze
# (53% starting utilization at 2:1), so that a change of synthesis settings cannot move it.
set block [ord::get_db_block]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the starting utilization in the fixed core
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_x1 - $die_x0}] \
  [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%% against a target of %s%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] $::env(FLOORPLAN_UTILIZATION)]

# Limit the fanout for repair where a grade asks for it
# In run release-1.4 a 90-load net of the 1.2 GHz grade passed repair at 80% of the 320 ps slew
# limit on global-route wires and ended at 334 ps once routed. On smaller nets the estimate's error
# stays small. The limit goes into the flow's constraints only, not into sign-off's.
if {[info exists ::env(MANGROVE_MAX_FANOUT)] && $::env(MANGROVE_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MANGROVE_MAX_FANOUT) [current_design]
  puts "Floorplan: nets above $::env(MANGROVE_MAX_FANOUT) loads are split in repair"
}
