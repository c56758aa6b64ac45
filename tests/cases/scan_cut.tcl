# Scan chain cut for the scan shift check

# Sourced by scripts/scan_shift.tcl after the database is read. It opens the scan input of
# stage 500 of chain 5 in memory, so the pattern can no longer pass that stage.
set block [ord::get_db_block]

# Follow the chain from a net to the next scan input, also through buffers that repair added
proc next_scan_input {net} {
  set frontier [list $net]
  for {set hop 0} {$hop < 8 && [llength $frontier]} {incr hop} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  error "scan_cut: no scan input follows net [$net getName]"
}

set scan_input [next_scan_input [[$block findBTerm {scan_in[5]}] getNet]]
for {set stage 0} {$stage < 500} {incr stage} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
}

# Open the scan input of that stage
puts "scan_cut: opening SI of [[$scan_input getInst] getName], stage 500 of chain 5"
$scan_input disconnect
