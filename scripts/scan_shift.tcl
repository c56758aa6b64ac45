# Scan shift netlist and chain probes

# Run by scripts/scan_shift.sh. SCAN_ODB is the database, SCAN_LIST its chain listing, SCAN_OUT the
# folder for the netlist and the generated probes. SCAN_EDIT, when set, is sourced after the
# database is read, so that a test case can damage the chains in memory. Nothing is written back to
# the database.
foreach name {SCAN_ODB SCAN_LIST SCAN_OUT} {
  if {![info exists ::env($name)]} {
    puts "scan_shift: $name is not set"
    exit 1
  }
}
set out $::env(SCAN_OUT)

# Read the database
puts "scan_shift: reading $::env(SCAN_ODB)"
if {[catch {read_db $::env(SCAN_ODB)} message]} {
  puts "scan_shift: cannot read the database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_shift: the database holds no block"
  exit 1
}

# Read the chain listing
if {[catch {open $::env(SCAN_LIST)} listing]} {
  puts "scan_shift: cannot read the chain listing: $listing"
  exit 1
}
set chains {}
set current -1
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (core|fabric) (\d+)$} $line -> index domain length]} {
    if {$index != [llength $chains]} {
      puts "scan_shift: chain $index is out of order in the listing"
      exit 1
    }
    lappend chains [dict create domain $domain length $length stages {}]
    set current $index
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current >= 0} {
    set chain [lindex $chains $current]
    dict lappend chain stages $name
    lset chains $current $chain
  } elseif {[string trim $line] ne ""} {
    puts "scan_shift: cannot parse listing line '$line'"
    exit 1
  }
}
close $listing
if {[llength $chains] == 0} {
  puts "scan_shift: the listing holds no chain"
  exit 1
}

# Check the listing against the database
set listed [dict create]
set problems 0

proc problem {message} {
  if {$::problems < 10} {
    puts "scan_shift: $message"
  }
  incr ::problems
}

set index 0
foreach chain $chains {
  set stages [dict get $chain stages]
  if {[llength $stages] != [dict get $chain length]} {
    problem "chain $index lists [llength $stages] stages under a header of [dict get $chain length]"
  }
  foreach name $stages {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      problem "chain $index stage $name is not in the database"
    } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
      problem "chain $index stage $name is a [[$inst getMaster] getName], not a scan flop"
    }
    if {[dict exists $listed $name]} {
      problem "$name is listed twice"
    }
    dict set listed $name $index
  }
  puts "scan_shift: chain $index, [dict get $chain domain] domain, [llength $stages] stages"
  incr index
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $listed [$inst getName]]} {
      problem "scan flop [$inst getName] is on no listed chain"
    }
  }
}
puts "scan_shift: $flops scan flops in the database, [dict size $listed] listed"
if {$problems > 0} {
  puts "scan_shift: the listing does not match the database ($problems problems)"
  exit 1
}

# Apply a test case edit
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# Drop taps, fill and decaps, which have no function
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_shift: $removed physical-only cells left out of the netlist"

# Write the netlist
write_verilog $out/netlist.v
puts "scan_shift: wrote $out/netlist.v"

# Write the chain shape and one probe for each stage
# Stage names become escaped Verilog identifiers, as write_verilog gives them.
set maximum 0
foreach chain $chains {
  set maximum [expr {max($maximum, [dict get $chain length])}]
}
set probes [open $out/scan_chains.svh w]
puts $probes "localparam int CHAINS = [llength $chains];"
puts $probes "localparam int MAX_LENGTH = $maximum;"
set lengths {}
set fabric {}
foreach chain $chains {
  lappend lengths [dict get $chain length]
  lappend fabric [expr {[dict get $chain domain] eq "fabric"}]
}
puts $probes "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $probes "localparam bit ON_FABRIC \[CHAINS\] = '{[join $fabric {, }]};"
puts $probes ""
puts $probes "task automatic read_stages();"
set index 0
foreach chain $chains {
  set stage 0
  foreach name [dict get $chain stages] {
    set verilog_name [string map {\\ {}} $name]
    puts $probes "  stage_qn\[$index\]\[$stage\] = dut.\\$verilog_name .QN;"
    incr stage
  }
  incr index
}
puts $probes "endtask"
close $probes
puts "scan_shift: wrote $out/scan_chains.svh"
