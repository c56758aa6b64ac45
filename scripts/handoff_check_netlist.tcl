# Hand-off netlist and constraints read back

# Run with openroad -no_init -exit. HANDOFF_NETLIST names the netlist in HANDOFF_VIEWS. With
# HANDOFF_MODE set, the mode's hand-off SDC is read onto it too, with HANDOFF_LIBS as Liberty.
source [file dirname [info script]]/handoff_ports.tcl
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_CHECK_WORK)
set netlist $::env(HANDOFF_NETLIST)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set name [expr {$mode eq "" ? "netlist_pg" : "netlist_$mode"}]
suppress_message STA 1212

proc fail {message} {
  puts "handoff-check: FAIL $::name: $message"
  exit 1
}

# Read the kit and the netlist
puts "handoff-check: $netlist into a fresh database"
read_lef $::env(HANDOFF_TECH_LEF)
foreach file [concat $::env(HANDOFF_CELL_LEFS) $::env(HANDOFF_MACRO_LEFS)] {
  read_lef $file
}
if {$mode ne ""} {
  foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
  }
}
if {![file exists $views/$netlist] || [file size $views/$netlist] == 0} {
  fail "$netlist is missing or empty"
}
if {[catch {read_verilog $views/$netlist} message]} {
  fail "read_verilog $netlist: $message"
}
if {[catch {link_design mangrove_srch} message]} {
  fail "link_design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "link_design made no block"
}

# Count cells, ports and supply connections
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set supply 1
        break
      }
    }
  }
  if {$supply} {
    lappend supplies [$bterm getName]
  } else {
    lappend ports [$bterm getName]
  }
}
set cells 0
set connected 0
set open 0
foreach inst [$block getInsts] {
  incr cells
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open
    } else {
      incr connected
    }
  }
}
puts "handoff-check: $cells cells, [llength $ports] signal ports, supply ports [lsort $supplies],\
  $connected supply pins connected"
if {[llength $ports] == 0 || $cells == 0} {
  fail "$netlist holds no cells or no ports"
}
set list [open $work/$name.ports w]
puts $list [join [lsort $ports] "\n"]
close $list
set detail "$cells cells"

# The supply netlist must tie every cell's supply pins
if {$mode eq ""} {
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "the supply ports are [lsort $supplies], not VDD and VSS"
  }
  if {$open > 0} {
    fail "$open supply pins of cells are left open"
  }
  append detail ", $connected supply pins tied"
}

# Read the mode's constraints
if {$mode ne ""} {
  set sdc $views/mangrove_srch_${mode}_ss.sdc
  if {![file exists $sdc] || [file size $sdc] == 0} {
    fail "[file tail $sdc] is missing or empty"
  }
  set scan [scan_constraints $sdc]
  foreach problem [dict get $scan problems] {
    fail $problem
  }
  set references [dict get $scan references]

  if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc [file tail $sdc]: $message"
  }
  set clocks [clock_names]
  if {$clocks ne {core_clk fabric_clk}} {
    fail "the clocks are $clocks"
  }
  dict for {pin unused} $references {
    if {[get_pins -quiet $pin] eq ""} {
      fail "the reference pin $pin is not in the netlist"
    }
  }

  # Every port but the clocks needs a minimum and a maximum delay
  set missing [missing_port_delays $scan $ports $clocks]
  if {[llength $missing] > 0} {
    fail "[llength $missing] port delays missing, such as [lrange $missing 0 4]"
  }
  puts "handoff-check: [file tail $sdc] read, clocks $clocks, [dict size [dict get $scan input_delays]] inputs and\
    [dict size [dict get $scan output_delays]] outputs with delays, reference pins [dict keys $references]"
  append detail ", [file tail $sdc] read, every port delayed"
}

set status [open $work/$name.status w]
puts $status "PASS $detail"
close $status
puts "handoff-check: PASS $name"
