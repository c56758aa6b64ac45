# Scan stage swap for the scan shift check

# Sourced by scripts/scan_shift.tcl after the database is read. It swaps stages 300 and 301 of
# chain 3 in memory. The chain keeps its length and still shifts, so only the check of each
# stage against the chain listing can see it.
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
  error "scan_swap: no scan input follows net [$net getName]"
}

set scan_input [next_scan_input [[$block findBTerm {scan_in[3]}] getNet]]
set stages [list [$scan_input getInst]]
for {set stage 1} {$stage < 303} {incr stage} {
  set scan_input [next_scan_input [[[$scan_input getInst] findITerm QN] getNet]]
  lappend stages [$scan_input getInst]
}
lassign [lrange $stages 299 302] before first second after

# Rewire before -> second -> first -> after
set into_first [[$first findITerm SI] getNet]
set into_second [[$second findITerm SI] getNet]
set into_after [[$after findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$after findITerm SI] disconnect
[$second findITerm SI] connect $into_first
[$first findITerm SI] connect $into_after
[$after findITerm SI] connect $into_second
puts "scan_swap: swapped [$first getName] and [$second getName], stages 300 and 301 of chain 3"
