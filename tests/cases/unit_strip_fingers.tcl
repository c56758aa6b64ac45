# Placed database without the finger hierarchy

# Load the placed database
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
if {[info exists ::env(UNIT_ODB)]} {
  set database $::env(UNIT_ODB)
} else {
  set database $project/build/flow/results/asap7/mangrove_srch/base/3_place.odb
}
set spoiled $::env(UNIT_SPOILED_ODB)
read_db $database
set block [ord::get_db_block]

# Give every instance under u_fingers a netlist name
set renamed 0
foreach inst [$block getInsts] {
  if {[string match u_fingers.* [$inst getName]]} {
    $inst rename "_[expr {900000 + [incr renamed]}]_"
  }
}
puts "unit_strip_fingers: renamed $renamed instances of u_fingers"

# Save the copy
file mkdir [file dirname $spoiled]
write_db $spoiled
puts "unit_strip_fingers: wrote $spoiled"
