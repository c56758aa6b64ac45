# Hold buffer population

# Usage: HOLD_ODB=DATABASE openroad -no_init -exit scripts/hold_population.tcl
# Each buffer that hold repair inserted (named hold*) is followed through any further hold buffers to
# the pins it finally feeds, and counted by their kind: scan input (SI), functional data input (D),
# other logic, an SRAM macro, or an output port.
if {![info exists ::env(HOLD_ODB)] || ![file readable $::env(HOLD_ODB)]} {
  puts "hold_population: FAIL: set HOLD_ODB to a readable database"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc load_kinds {net} {
  set kinds {}
  set frontier [list $net]
  for {set hop 0} {$hop < 32 && [llength $frontier]} {incr hop} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isBlock]} {
          lappend kinds macro
        } elseif {[[$inst getMaster] isSequential]} {
          lappend kinds [[$iterm getMTerm] getName]
        } else {
          lappend kinds logic
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend kinds port
      }
    }
    set frontier $next
  }
  return [lsort -unique $kinds]
}

# Count the first buffer of each chain by what the chain feeds
set total 0
set chains 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set driver [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set first 0
    }
  }
  if {!$first} {
    continue
  }
  incr chains
  dict incr counts [join [load_kinds [[$inst findITerm Y] getNet]] +]
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr cells
  }
}
puts [format "hold_population: %d hold buffers in %d chains, %d cells without fillers and taps" \
  $total $chains $cells]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold_population: %6d chains feeding %s" $count $kind]
}
