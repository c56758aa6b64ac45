# Scan chain stitching by location

# Seven chains run in the core domain and one in the fabric domain, so no chain crosses a clock.
# Each chain climbs one strip of the die and comes back down, so that both ends lie near the test
# pins on the south edge. SDFHx1 has only QN, so every stage inverts.
set block [ord::get_db_block]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set clock_domains {core_clk core fabric_clk fabric}
set ::scan_port_domains {core_rst_n async fabric_rst_n fabric ahb_* fabric scan_in?7? fabric}
set bin_height 2.16

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      if {[set input [$inst findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_domain {name} {
  foreach {pattern domain} $::scan_port_domains {
    if {[string match $pattern $name]} {
      return $domain
    }
  }
  return core
}

# Find whether a flop's D cone reaches a register or input of another domain within a few gates
# Synchronizer first stages, the reset synchronizer and the bridge capture registers all show so.
proc fed_across {inst domain domains} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [port_domain [$bterm getName]] ne $domain} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[is_scan_flop $source]} {
        if {[dict get $domains [$source getName]] ne $domain} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock]} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order flops up the west half of their strip and back down the east half, row band by row band
proc climb_and_return {flops bin_height} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {int([lindex $entry 2] / $bin_height)}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "down"} {
      set keys [lreverse $keys]
    }
    set forward [expr {$side eq "up"}]
    foreach key $keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {!$forward} {
        set band [lreverse $band]
      }
      set forward [expr {!$forward}]
      foreach entry $band {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from the chain, removing the tie cell that held it low
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Sort the scan flops by clock domain
set domains [dict create]
set members [dict create core {} fabric {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_domains $port]} {
    error "Scan stitch: [$inst getName] is clocked from '$port', not from a known clock port"
  }
  set domain [dict get $clock_domains $port]
  dict set domains [$inst getName] $domain
  dict lappend members $domain $inst
}
puts "Scan stitch: [llength [dict get $members core]] core flops, [llength [dict get $members fabric]] fabric flops"

# Cut the core flops into strips of equal count from west to east
set by_x {}
foreach inst [dict get $members core] {
  lappend by_x [list $inst [lindex [center $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 0]
  }
  lappend chains [list core [climb_and_return $strip $bin_height]]
}
lappend chains [list fabric [climb_and_return [dict get $members fabric] $bin_height]]

# Keep flops fed from another domain away from the chain ends
set stitched {}
foreach chain $chains {
  lassign $chain domain order
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [fed_across [lindex $order $tail] $domain $domains]} {
    incr tail -1
  }
  if {$tail <= 0} {
    error "Scan stitch: no $domain flop may end a chain"
  }
  set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
  lappend stitched [list $domain $order]
}

# Connect each chain from scan_in through SI and QN to scan_out
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $stitched {
  lassign $chain domain order
  set net [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  drive_port $block "scan_out\[$index\]" $net
  puts "Scan stitch: chain $index in the $domain domain, [llength $order] flops, ends on [[lindex $order end] getName]"
  puts $listing "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  incr index
}
close $listing
