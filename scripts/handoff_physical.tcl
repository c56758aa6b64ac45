# Hand-off abstract and netlists

# Run with openroad -no_init -exit. HANDOFF_ODB names the routed database, HANDOFF_VIEWS the views
# folder and HANDOFF_TEMP a folder for the unfiltered abstract. Files are renamed into place at the
# end, so a stopped session leaves no view behind.
set views $::env(HANDOFF_VIEWS)
set temp $::env(HANDOFF_TEMP)

puts "handoff: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Write the abstract
# Every occupied layer becomes an obstruction over the whole outline. The M9 one would bury the
# supply pins, and the implant layers mean nothing to a router, so only M1 to M8 are kept. M8
# carries the block's power mesh and must stay blocked.
write_abstract_lef -bloat_occupied_layers $temp/mangrove_srch_full.lef

set keep {M1 M2 M3 M4 M5 M6 M7 M8}
set source [open $temp/mangrove_srch_full.lef]
set target [open $views/mangrove_srch.lef.part w]
set section ""
set layer ""
set kept {}
set dropped {}
while {[gets $source line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {$section eq "" && $words eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
    set section ""
  } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer in $keep} {
      lappend kept $layer
    } else {
      lappend dropped $layer
    }
  }
  if {$section eq "obs" && [lindex $words 0] ne "OBS" && $layer ni $keep} {
    continue
  }
  puts $target $line
}
close $source
close $target
foreach layer $keep {
  if {$layer ni $kept} {
    puts "handoff: FAIL: the abstract has no obstruction on $layer"
    exit 1
  }
}
puts "handoff: abstract obstructions on [join $kept {, }], left out [join $dropped {, }]"

# Write the netlists
# Fillers, decaps and taps have no signal pin and no timing model, so the logical netlist leaves
# them out. The supply netlist keeps every cell, as layout-versus-schematic sees them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/mangrove_srch.v.part
write_verilog -include_pwr_gnd $views/mangrove_srch_pg.v.part
puts "handoff: netlists written, [llength $physical] physical-only masters left out of mangrove_srch.v"

# Put the views in place
foreach name {mangrove_srch.lef mangrove_srch.v mangrove_srch_pg.v} {
  file rename -force $views/$name.part $views/$name
  puts [format "handoff: %-22s %12d bytes" $name [file size $views/$name]]
}
