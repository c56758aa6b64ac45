# Pin placement by interface

# Take every pin from a pin file where one is given
# Both grades take release 1.3's pins this way, so that both fit one place on the chip and a new
# synthesis moves no pin. The placer then finds no pin left to place. The regions below placed
# those pins, and place them again for a build without the file.
if {[info exists ::env(MANGROVE_PIN_FILE)] && $::env(MANGROVE_PIN_FILE) ne ""} {
  source $::env(MANGROVE_PIN_FILE)
  puts "Pin placement: every pin from $::env(MANGROVE_PIN_FILE)"
  return
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {block edge low high patterns} {
  set names [ports_matching $block $patterns]
  puts [format "Pin placement: %d pins on %s %.2f to %.2f um" [llength $names] $edge $low $high]
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $low $high] -pin_names $names
}

# Keep each bus together and in bit order
foreach bus {west_data ahb_haddr ahb_hwdata ahb_hrdata ahb_htrans ahb_hsize east_sym scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_matching $block [list "$bus\\\[*"]]
}

# Place west samples at mid-height of the west edge
pin_region $block left [expr {0.44 * $die_height}] [expr {0.56 * $die_height}] {west_*}

# Place east symbols and indicators beside the finger band on the east edge
pin_region $block right [expr {0.05 * $die_height}] [expr {0.30 * $die_height}] {east_*}

# Place the AHB-Lite slave on the north edge over the east third
pin_region $block top [expr {0.67 * $die_width}] [expr {0.98 * $die_width}] {ahb_*}

# Place clocks, resets and test pins near the middle of the south edge
pin_region $block bottom [expr {0.42 * $die_width}] [expr {0.58 * $die_width}] \
  {core_clk fabric_clk core_rst_n fabric_rst_n test_mode scan_en scan_in* scan_out*}
