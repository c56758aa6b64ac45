# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 runs horizontal like the rails, so the rails reach the mesh only through the vertical M5
# straps, joined to M8 by stacked vias at every crossing. M5 repeats every 5.4 um for each net, so
# that both nets cross the 6 um of free space in each SRAM pin channel and pdngen has no channel
# to repair. M8 repeats at the same pitch, so that each 6 um result bank is crossed by both nets.
# The M6 and M7 landing pads of each stack take the M8 strap's width, so M8 is 0.544 um wide: the
# widest M6 width below the 0.64 um limit. Six cuts a stack keep every V7 cut 11 nm inside its M7
# pad at both ends, where a full column of seven would sit flush with it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 0.5 -extend_to_boundary

# Join the core layers
# The cut pitches keep the V6 and V7 arrays of the M5 to M8 stacks at their spacing, and the V8
# arrays between M8 and M9 apart as the GDS deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grids
# The macros bring VDD and VSS as horizontal M4 stripes. M5 straps over each macro pick them up
# and stack up to the core M8 mesh.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x28} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
