# Scan chain order by clock leaf

# Stitched by location before the tree, neighbouring stages often hang on different leaf buffers,
# and a QN-to-SI link between leaves sees the skew and the derated branch between them, which the
# clock-to-output of the launching flop does not cover at the fast corner. Each chain keeps its
# flops, its scan ports and its last stage, and is reordered so that the stages of one leaf follow
# each other, leaf after leaf in the order of the location stitch.
set block [ord::get_db_block]

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc head_net {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "Scan restitch: no SI pin found behind scan_in\[$index\]"
}

# Read the chains in the order of the location stitch
set listing_path $::env(RESULTS_DIR)/scan_chains.txt
set listing [open $listing_path]
set chains {}
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    lappend chains [list $index $domain $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    lset chains end 3 [concat [lindex $chain 3] [list $name]]
  }
}
close $listing

# Order each chain leaf by leaf
set links_before 0
set links_after 0
set restitched {}
foreach chain $chains {
  lassign $chain index domain length names
  if {[llength $names] != $length} {
    error "Scan restitch: chain $index lists [llength $names] flops under a header of $length"
  }
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Scan restitch: $name of chain $index is not in the database"
    }
    lappend insts $inst
  }
  set tail [lindex $insts end]
  set body [lrange $insts 0 end-1]

  # Count the links between leaves before and after
  set previous ""
  foreach inst $insts {
    set leaf [leaf_net $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_before
    }
    set previous $leaf
  }

  # Rank each leaf by the mean position of its flops in the location order
  set positions [dict create]
  set rank 0
  foreach inst $body {
    dict lappend positions [leaf_net $inst] $rank
    incr rank
  }
  set leaves {}
  dict for {leaf ranks} $positions {
    lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}]]
  }
  set groups [dict create]
  foreach inst $body {
    dict lappend groups [leaf_net $inst] $inst
  }
  set order {}
  foreach entry [lsort -real -index 1 $leaves] {
    lappend order {*}[dict get $groups [lindex $entry 0]]
  }
  lappend order $tail

  # Connect the chain head's net, then each SI to the previous stage's QN
  # The head net is the one that reaches an SI pin from scan_in, behind the port buffer. The last
  # stage keeps its place, so its path to scan_out is not touched.
  set net [head_net $block $index]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set previous ""
  foreach inst $order {
    set leaf [leaf_net $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_after
    }
    set previous $leaf
  }
  lappend restitched [list $index $domain $order]
}

# Remove buffers left without loads on the old scan nets
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set out_net [$output getNet]
  if {$out_net eq "NULL"} {
    continue
  }
  if {[llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
}

# Write the chain listing again
set listing [open $listing_path w]
foreach chain $restitched {
  lassign $chain index domain order
  puts $listing "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $listing
puts "Scan restitch: links between clock leaves $links_before before, $links_after after;\
  $removed buffers without loads removed"
