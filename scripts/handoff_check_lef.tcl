# Hand-off abstract read back

# Run with openroad -no_init -exit. The block's abstract is read after the kit's LEF into a fresh
# database and linked under tests/cases/handoff_wrapper.v, as the chip would place it.
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_CHECK_WORK)
set lef $views/mangrove_srch.lef

proc fail {message} {
  puts "handoff-check: FAIL lef: $message"
  exit 1
}

# Read the kit and the abstract
puts "handoff-check: [file tail $lef] into a fresh database"
read_lef $::env(HANDOFF_TECH_LEF)
foreach file [concat $::env(HANDOFF_CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)] {
  read_lef $file
}
if {![file exists $lef] || [file size $lef] == 0} {
  fail "[file tail $lef] is missing or empty"
}
if {[catch {read_lef $lef} message]} {
  fail "read_lef fails with $message, see lef.log"
}
set master [[ord::get_db] findMaster mangrove_srch]
if {$master eq "NULL"} {
  fail "[file tail $lef] defines no macro mangrove_srch"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "handoff-check: macro mangrove_srch, class [$master getType], $width x $height um"
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
  fail "mangrove_srch is [$master getType], $width x $height um"
}

# Sort the pins by edge and layer
# A signal pin must touch the outline, or the chip cannot reach it.
set sides {}
set supplies {}
set ports {}
set inside {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      dict set layers [$layer getName] 1
      if {[$box xMin] <= 0} { dict set edges west 1 }
      if {[$box xMax] >= [$master getWidth]} { dict set edges east 1 }
      if {[$box yMin] <= 0} { dict set edges south 1 }
      if {[$box yMax] >= [$master getHeight]} { dict set edges north 1 }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [dict keys $layers]
    continue
  }
  lappend ports $name
  if {[dict size $edges] == 0} {
    lappend inside $name
    continue
  }
  set key "[join [dict keys $edges] +] [join [dict keys $layers] +]"
  dict incr sides $key
}
if {[llength $ports] == 0} {
  fail "mangrove_srch has no signal pin"
}
if {[llength $inside] > 0} {
  fail "[llength $inside] pins touch no edge, such as [lrange $inside 0 4]"
}
dict for {key count} $sides {
  puts [format "handoff-check: %4d pins on the %s" $count [join $key " edge, "]]
}
if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
  fail "the supply pins are [dict keys $supplies], not VDD and VSS"
}
dict for {name layers} $supplies {
  puts "handoff-check: supply pin $name on [join $layers {, }]"
}

# List the obstructions
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict set blocked [$layer getName] 1
  }
}
puts "handoff-check: obstructions on [join [dict keys $blocked] {, }]"
if {[dict size $blocked] == 0} {
  fail "mangrove_srch has no obstruction"
}

# Place the abstract under the wrapper
# Every wrapper port must land on a pin of the abstract, and every pin must be used.
read_verilog $::env(HANDOFF_WRAPPER)
if {[catch {link_design handoff_wrapper} message]} {
  fail "the wrapper does not link: $message"
}
set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mangrove_srch"} {
  fail "the wrapper's u_block is not the abstract"
}
set unused {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    lappend unused [[$iterm getMTerm] getName]
  }
}
set loose {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set landed 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        set landed 1
      }
    }
  }
  if {!$landed} {
    lappend loose [$bterm getName]
  }
}
puts "handoff-check: [llength $ports] signal pins, [llength [$block getBTerms]] wrapper ports"
if {[llength $unused] > 0 || [llength $loose] > 0} {
  fail "pins without a wrapper port: [lrange $unused 0 4]; wrapper ports without a pin: [lrange $loose 0 4]"
}
set list [open $work/lef.ports w]
puts $list [join [lsort $ports] "\n"]
close $list

set status [open $work/lef.status w]
puts $status "PASS $width x $height um, [llength $ports] pins on the edges, VDD and VSS on\
  [join [lsort -unique [concat {*}[dict values $supplies]]] {, }], obstructions on [join [dict keys $blocked] {, }]"
close $status
puts "handoff-check: PASS lef"
