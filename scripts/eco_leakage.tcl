# Leakage recovery by threshold swap

set script_label eco_leakage
source [file join [file dirname [info script]] script_setup.tcl]

set step [setting ECO_STEP]
if {$step ni {swap repair apply}} {
  fail "ECO_STEP is $step, not swap, repair or apply"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set base_odb [readable [setting ECO_BASE_ODB]]
set swap_list [setting ECO_SWAPS]
set rvt_lef [readable [setting ECO_RVT_LEF]]

# Swap lists
# A row names the instance, its master in the base layout and its new master, in the order taken.
proc read_swaps {file} {
  set swaps {}
  set handle [open [readable $file]]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || [lindex $fields 0] eq "instance"} {
      if {[lindex $fields 0] eq "instance"} {
        continue
      }
      fail "unparsed line $number of $file: $line"
    }
    lappend swaps $fields
  }
  close $handle
  return $swaps
}

proc write_swaps {file swaps comment} {
  set handle [open $file.tmp w]
  puts $handle "# $comment"
  puts $handle "instance\tbase_master\tnew_master"
  foreach swap $swaps {
    puts $handle [join $swap \t]
  }
  close $handle
  file rename -force $file.tmp $file
}

# Apply the swap list to the base layout
# Only masters change, so the routed wires, fill and placement stay as they are.
if {$step eq "apply"} {
  set out [setting ECO_OUT_ODB]
  read_db $base_odb
  read_lef $rvt_lef
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps [read_swaps $swap_list]
  set count 0
  foreach swap $swaps {
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name in $base_odb"
    }
    if {[[$inst getMaster] getName] ne $from} {
      fail "$name is [[$inst getMaster] getName] in $base_odb, not $from"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      fail "no master $to"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
      fail "$to has another footprint than $from"
    }
    if {![$inst swapMaster $master]} {
      fail "cannot swap $name to $to"
    }
    incr count
  }
  puts "eco_leakage: applied $count swaps from $swap_list"
  write_db $out
  puts "eco_leakage: wrote $out"
  exit 0
}

set mode [setting ECO_MODE]
if {$mode ni {func shift capture}} {
  fail "ECO_MODE is $mode, not func, shift or capture"
}
set floor [setting ECO_FLOOR 10]
set parasitics [setting ECO_PARASITICS]
set library_dir [setting ECO_LIB_DIR]
set patched_dir [setting ECO_PATCHED_DIR]
set report_dir [setting ECO_REPORTS]
file mkdir $report_dir

# Read the base layout at SS and FF
# The constraints pick their port reference register for both corners together, so port slacks
# here differ from a one-corner session by a picosecond or two. Floors are taken in this same
# session, so the comparison is like for like, and the endpoint tables judge the result afterwards.
source $project/scripts/timing_session.tcl
suppress_message STA 1212
suppress_message ORD 2056
suppress_message ODB 394
define_corners SS FF
foreach corner {SS FF} {
  foreach library [timing_libraries $corner $library_dir $patched_dir] {
    read_liberty -corner $corner $library
  }
}
puts "eco_leakage: reading $base_odb"
read_db $base_odb
read_lef $rvt_lef
foreach corner {SS FF} {
  if {[catch {read_spef -corner $corner [readable $parasitics/$corner.spef]} message]} {
    fail "cannot read $parasitics/$corner.spef: $message"
  }
}

# Constrain the mode
# The parasitics are read again after the constraints, as in the timing session of the endpoint
# tables, so that the port loads set by the constraints reach the reduced net models.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $project/flow/mangrove_srch.sdc} message]} {
  fail "cannot apply the constraints: $message"
}
foreach corner {SS FF} {
  read_spef -corner $corner $parasitics/$corner.spef
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
source $project/scripts/parasitic_coverage.tcl
check_parasitic_coverage eco_leakage $parasitics/SS.spef

# Checks under the policy
# Setup is judged at SS, hold at SS and at FF, each endpoint against the smaller of its base slack
# and the floor.
set checks {{max SS setup} {min SS hold} {min FF hold}}

proc low_endpoints {side corner} {
  set found {}
  set ends [find_timing_paths -path_delay $side -corner $corner -slack_max $::floor \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Base floors, before any swap
foreach check $checks {
  lassign $check side corner label
  set base_low($label,$corner) [low_endpoints $side $corner]
  puts [format "eco_leakage: base %s at %s: %d endpoints under %s ps" $label $corner \
    [dict size $base_low($label,$corner)] $floor]
}
set base_limits [limit_violations]
puts "eco_leakage: base slew and capacitance violations: $base_limits"

# Endpoints that end under their floor, worst shortfall first
proc breaches {} {
  set found {}
  foreach check $::checks {
    lassign $check side corner label
    dict for {name slack} [low_endpoints $side $corner] {
      set limit $::floor
      if {[dict exists $::base_low($label,$corner) $name]} {
        set limit [expr {min($limit, [dict get $::base_low($label,$corner) $name])}]
      }
      if {$slack < $limit - 0.0005} {
        lappend found [list [expr {$limit - $slack}] $label $corner $name $slack $limit $side]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc acceptable {} {
  return [expr {[llength [breaches]] == 0}]
}

# Threshold flavors
proc flavor_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base suffix]} {
    return [list $base $suffix]
  }
  return {}
}

proc lib_cell {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    fail "no Liberty cell $master"
  }
  return $cell
}

proc swap_to {name master} {
  replace_cell [get_cells $name] [lib_cell $master]
}

# Apply earlier swaps
set swaps {}
if {$step eq "repair"} {
  set swaps [read_swaps $swap_list]
  foreach swap $swaps {
    lassign $swap name from to
    if {[get_property [get_cells $name] ref_name] ne $from} {
      fail "$name is [get_property [get_cells $name] ref_name] in the base layout, not $from"
    }
    swap_to $name $to
  }
  puts "eco_leakage: applied [llength $swaps] earlier swaps from $swap_list"
}

if {$step eq "repair"} {
  # Undo swaps on the worst path of each breach
  # The cells that were swapped on that path go back to their base flavor, worst breach first,
  # until no endpoint of this mode ends under its floor. The cells undone are listed for the
  # caller, which takes them out of the swap list once every mode has been repaired.
  set swapped_master {}
  foreach swap $swaps {
    dict set swapped_master [lindex $swap 0] [lindex $swap 1]
  }
  set undone {}
  set round 0
  while {1} {
    set found [breaches]
    set limits [limit_violations]
    if {[llength $found] == 0 && $limits <= $base_limits} {
      break
    }
    incr round
    if {$round > 200} {
      fail "breaches remain after 200 rounds of undoing swaps in mode $mode"
    }
    if {[llength $found] == 0} {
      fail "mode $mode has $limits slew and capacitance violations against $base_limits in the base layout, and no path to undo"
    }
    lassign [lindex $found 0] shortfall label corner name slack limit side
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_pins -quiet $name] \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_ports -quiet $name] \
        -group_path_count 1 -endpoint_path_count 1] 0]
    }
    if {$path_end eq ""} {
      fail "no $label path to $name at $corner"
    }
    set reverted 0
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $swapped_master $inst_name]} {
        swap_to $inst_name [dict get $swapped_master $inst_name]
        dict unset swapped_master $inst_name
        lappend undone [list $inst_name $label $corner $name]
        incr reverted
      }
    }
    puts [format "eco_leakage: %s %s at %s on %s: %.3f ps against a floor of %.3f, %d swaps undone" \
      $mode $label $corner $name $slack $limit $reverted]
    if {$reverted == 0} {
      fail "$label at $corner on $name is $slack ps against a floor of $limit ps with no swapped cell on its worst path"
    }
  }
  set handle [open $report_dir/undone_$mode.tsv w]
  puts $handle "instance\tcheck\tcorner\tendpoint"
  foreach row $undone {
    puts $handle [join $row \t]
  }
  close $handle
  puts "eco_leakage: mode $mode holds the policy with [expr {[llength $swaps] - [llength $undone]}] of [llength $swaps] swaps, [llength $undone] to undo"
  exit 0
}

# Read the cell table
set cell_table [readable [setting ECO_CELLS]]
set handle [open $cell_table]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#" || [string match cell\t* $line]} {
    continue
  }
  lassign [split $line \t] cell base suffix group leakage_tt leakage_ss delay_ss
  set cell_leakage($cell) $leakage_tt
  set cell_delay($cell) $delay_ss
}
close $handle

# Collect the candidates
# The clock network (tree buffers, clock gates, the macros' clock path), the reset port cell and
# the reset delay cells keep their flavor, as do flops unless ECO_FLOPS is 1. A flop of another
# flavor loads its clock net differently, which moves the registers' clock arrival and with it the
# mean arrival that the port budgets count from: with flops swapped, core_rst_n went from +0.16 to
# -1.40 ps at func SS because the constraints took another reference register.
set with_flops [setting ECO_FLOPS 0]
set candidates {}
set kept_count [dict create clock 0 reset 0 flop 0 other 0]
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  set flavor [flavor_of $master]
  if {$flavor eq "" || [lindex $flavor 1] eq "R" || ![info exists cell_leakage($master)]} {
    continue
  }
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [string match reset_delay_* $name]} {
    dict incr kept_count reset
    continue
  }
  set on_clock 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set on_clock 1
    }
  }
  if {$on_clock || [string match ICG* $master]} {
    dict incr kept_count clock
    continue
  }
  if {!$with_flops && ([[$inst getMaster] isSequential] || [string match SDF* $master] || [string match DFF* $master])} {
    dict incr kept_count flop
    continue
  }
  lassign $flavor base suffix
  set steps [expr {$suffix eq "SL" ? {{SL L} {SL R} {L R}} : {{L R}}}]
  foreach step $steps {
    lassign $step from_suffix to_suffix
    set from ${base}_ASAP7_75t_$from_suffix
    set to ${base}_ASAP7_75t_$to_suffix
    if {![info exists cell_leakage($from)] || ![info exists cell_leakage($to)]} {
      continue
    }
    set saved [expr {$cell_leakage($from) - $cell_leakage($to)}]
    set cost [expr {$cell_delay($from) eq "-" ? 0.0 : $cell_delay($to) - $cell_delay($from)}]
    set score [expr {$saved / max($cost, 0.5)}]
    lappend candidates [list $score $name $from $to $cost]
  }
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
puts "eco_leakage: [llength $candidates] candidates; kept: [dict get $kept_count clock] on the clock network,\
  [dict get $kept_count reset] reset cells, [dict get $kept_count flop] flops"

# Worst setup slack at an instance's data pins, in ps
proc instance_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_count {} {
  set count 0
  foreach name $::order {
    if {$::current($name) ne $::base_master($name)} {
      incr count
    }
  }
  return $count
}

# Try a group of swaps
# A group that breaks the policy is undone and split in halves until the single swaps that break
# it are found and left out.
set order {}
set rejected 0
set passed_over 0
set trials 0
proc try_group {group} {
  foreach candidate $group {
    lassign $candidate score name from to cost
    swap_to $name $to
  }
  incr ::trials
  set clock_start [clock milliseconds]
  set passed [acceptable]
  if {[info exists ::env(ECO_VERBOSE)]} {
    puts "eco_leakage: trial $::trials of [llength $group] swaps: [expr {$passed ? "kept" : "broken"}], [expr {[clock milliseconds] - $clock_start}] ms"
  }
  if {$passed} {
    foreach candidate $group {
      lassign $candidate score name from to cost
      if {$::current($name) eq $::base_master($name)} {
        lappend ::order $name
      }
      set ::current($name) $to
    }
    return 1
  }
  foreach candidate $group {
    lassign $candidate score name from to cost
    swap_to $name $from
  }
  if {[llength $group] == 1} {
    incr ::rejected
    set ::outcome($name) "undone $to"
    return 0
  }
  set half [expr {[llength $group] / 2}]
  try_group [lrange $group 0 [expr {$half - 1}]]
  try_group [lrange $group $half end]
  return 0
}

# Take the candidates in rank order
# A candidate whose instance already changed flavor is skipped. One whose slack is under the floor
# plus three times its estimated delay increase and 3 ps is passed over without a trial, because
# the estimate is taken at a reference slew and load. The group grows while groups pass and
# shrinks after one fails, which keeps the splitting short where paths are critical.
set group_size [setting ECO_GROUP 512]
set start_time [clock seconds]
set position 0
set total [llength $candidates]
if {[info exists ::env(ECO_LIMIT)]} {
  set total [expr {min($total, $::env(ECO_LIMIT))}]
}
while {$position < $total} {
  set group {}
  while {$position < $total && [llength $group] < $group_size} {
    set candidate [lindex $candidates $position]
    incr position
    lassign $candidate score name from to cost
    if {![info exists current($name)]} {
      set current($name) [get_property [get_cells $name] ref_name]
      set base_master($name) $current($name)
    }
    if {$current($name) ne $from} {
      continue
    }
    if {[instance_slack $name] - 3.0 * $cost - 3.0 < $floor} {
      incr passed_over
      set outcome($name) "passed over $to"
      continue
    }
    lappend group $candidate
  }
  if {[llength $group] > 0} {
    if {[try_group $group]} {
      set group_size [expr {min(2 * $group_size, 2048)}]
    } else {
      set group_size [expr {max($group_size / 4, 8)}]
    }
  }
  puts [format "eco_leakage: %d of %d candidates taken, %d swaps, %d undone, %d passed over, %d trials, next group %d, %d s" \
    $position $total [swap_count] $rejected $passed_over $trials $group_size [expr {[clock seconds] - $start_time}]]
}

# Undo swaps behind slew and capacitance violations
# A violation at a pin is undone at the driver of its net and at the pin's own cell.
proc limit_report {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [sta::redirect_string_end]
}
set limit_rounds 0
while {[limit_violations] > $base_limits} {
  incr limit_rounds
  if {$limit_rounds > 20} {
    fail "slew or capacitance violations remain after 20 rounds of undoing swaps"
  }
  set undone_here 0
  foreach line [split [limit_report] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set owners [list [get_full_name [get_cells -of_objects $pin]]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend owners [get_full_name [get_cells -of_objects $driver]]
    }
    foreach owner $owners {
      if {[info exists current($owner)] && $current($owner) ne $base_master($owner)} {
        swap_to $owner $base_master($owner)
        set current($owner) $base_master($owner)
        incr undone_here
      }
    }
  }
  puts "eco_leakage: $undone_here swaps undone behind slew and capacitance violations"
  if {$undone_here == 0} {
    fail "[limit_violations] slew and capacitance violations against $base_limits in the base layout, with no swapped cell behind them"
  }
}

# Record the result
foreach check $checks {
  lassign $check side corner label
  set low [low_endpoints $side $corner]
  set worst [expr {[dict size $low] ? [tcl::mathfunc::min {*}[dict values $low]] : "none"}]
  puts [format "eco_leakage: %s at %s: %d endpoints under %s ps, worst %s" $label $corner [dict size $low] $floor $worst]
}
set accepted {}
foreach name $order {
  if {$current($name) ne $base_master($name)} {
    lappend accepted [list $name $base_master($name) $current($name)]
  }
}
set handle [open $report_dir/outcomes.tsv w]
puts $handle "instance\tbase_master\tfinal_master\tlast_outcome"
foreach name [lsort [array names current]] {
  set last [expr {[info exists outcome($name)] ? $outcome($name) : "swapped"}]
  if {$current($name) ne $base_master($name) && [string match "undone *" $last]} {
    set last "swapped, then $last"
  }
  puts $handle [join [list $name $base_master($name) $current($name) $last] \t]
}
close $handle
write_swaps $swap_list $accepted "Threshold swaps of the leakage recovery, in the order taken ($mode mode)"
puts "eco_leakage: wrote [llength $accepted] swaps to $swap_list"
