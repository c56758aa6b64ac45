# Scan flop swap

# Every DFFHQN becomes an SDFHx1 with the same D, CLK and QN nets and SE on scan_en. SI stays open
# until the chains are stitched after global placement. The swap is done here in odb because the
# flow's scan_replace finds no scan twin for the ASAP7 flops.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
if {$scan_master eq "NULL"} {
  error "Scan swap: SDFHx1_ASAP7_75t_L is not in the libraries"
}

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Replace each flop by its scan twin
set swapped [dict create]
foreach flop $flops {
  set name [$flop getName]
  set old_master [[$flop getMaster] getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $old_master
}

# Report the swap
dict for {master count} $swapped {
  puts "Scan swap: $count $master replaced by SDFHx1_ASAP7_75t_L"
}
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    incr others
    puts "Scan swap: [$inst getName] ($master) has no scan twin"
  }
}
puts "Scan swap: [llength $flops] flops swapped, $others left without scan"
