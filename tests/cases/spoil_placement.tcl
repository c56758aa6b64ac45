# Spoiled placement for the floorplan check

# Load the placed database
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Flip and unfix sample bank 1
foreach inst [$block getInsts] {
  if {[string match *g_bank*1*u_macro [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "flipped [$inst getName]"
  }
}

# Move a west pin to the south edge
set pin [lindex [[$block findBTerm {west_data[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
$pin setPlacementStatus PLACED
puts "moved west_data[3]"
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 60000 0 60096 96

# Cut chain 2 from its output
[$block findBTerm {scan_out[2]}] disconnect
puts "opened scan_out[2]"

# Save the spoiled copy
write_db $::env(RESULTS_DIR)/spoiled_3_3_place_gp.odb
