# Macro placement, halos and channel blockages

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$core_uy - $core_ly}]

# Macro origins snap to 2.16 um in y, which is whole rows and whole M4 pitches, so that every pin of
# an SRAM lies on an M4 track. In x they snap to the site.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_with_halo {block name x y orientation halo} {
  puts [format "Macro placement: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  set halo_dbu [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel 10.0
set site_width 0.054
set track_row 2.16
set m4_pitch 0.048

# Find the sample banks and the result banks
set sample_banks [macros_of $block fakeram_256x64]
set result_banks [macros_of $block fakeram7_64x28]
if {[llength $sample_banks] != 4 || [llength $result_banks] != 2} {
  error "Macro placement: expected 4 sample banks and 2 result banks, found [llength $sample_banks] and [llength $result_banks]"
}
set sample_width [ord::dbu_to_microns [[[$block findInst [lindex $sample_banks 0]] getMaster] getWidth]]
set sample_height [ord::dbu_to_microns [[[$block findInst [lindex $sample_banks 0]] getMaster] getHeight]]
set result_width [ord::dbu_to_microns [[[$block findInst [lindex $result_banks 0]] getMaster] getWidth]]
set result_height [ord::dbu_to_microns [[[$block findInst [lindex $result_banks 0]] getMaster] getHeight]]

# Place the sample banks in one row along the north edge from the west corner
# The SRAM pins are on its west edge. Banks 0 and 2 are mirrored (MY), so each pair faces one
# shared pin channel, and banks 1 and 2 stand back to back with only their halos between them.
set bank_y [snap [expr {$core_uy - $sample_height}] $track_row]
set bank_x [snap $core_lx $site_width]
set bank_orientations {MY R0 MY R0}
set bank_steps [list [expr {$sample_width + $channel}] [expr {$sample_width + 2 * $halo - $site_width}] [expr {$sample_width + $channel}] 0]
set channels {}
foreach name $sample_banks orientation $bank_orientations step $bank_steps {
  place_with_halo $block $name $bank_x $bank_y $orientation $halo
  if {$orientation eq "MY"} {
    lappend channels [expr {$bank_x + $sample_width}]
  }
  set bank_x [snap [expr {$bank_x + $step + $site_width - 1e-6}] $site_width]
}

# Place the result banks in the east strip, pins toward the sorter in the west
# They stand flush with the east edge, one above the other, below the bridge in the north-east.
# Their gap is no wider than the two halos and stays on the M4 pitch, so no row is left between.
set result_x [snap [expr {$core_ux - $result_width}] $site_width]
set result_top [expr {$core_uy - 0.30 * $core_height}]
set result_y [snap [expr {$result_top - 2 * $result_height - 2 * $halo}] $track_row]
foreach name $result_banks {
  place_with_halo $block $name $result_x $result_y R0 $halo
  set result_y [snap [expr {$result_y + $result_height + 2 * $halo}] $m4_pitch]
}

# Cover the pin channels and their mouths with soft blockages
# The placer would otherwise fill the channels with logic, and the SRAM pin nets then overflow
# where the channels open into the core.
set mouth 4.0
foreach channel_lx $channels {
  set x1 [expr {$channel_lx + $halo}]
  set x2 [expr {$channel_lx + $channel - $halo}]
  set y1 [expr {$bank_y - $halo - $mouth}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $core_uy]]
  $blockage setSoft
  puts [format "Macro placement: soft blockage (%.3f, %.3f) to (%.3f, %.3f)" $x1 $y1 $x2 $core_uy]
}
