# Hand-off check summary

# Run with tclsh after the reading sessions. HANDOFF_VIEWS names the views, HANDOFF_CHECK_WORK the
# folder where each session left its exit code, status, port list and slack table. Exits 1 when a
# view is missing or empty, a session failed or left no result, the port lists differ, a timing
# model is more than 5 ps optimistic or 30 ps pessimistic against the block in a port group, or a
# hand-off SDC moves a port's slack by more than 1 ps against the sign-off's constraints.
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_CHECK_WORK)
set failures 0

proc fail {name message} {
  puts "handoff-check: FAIL $name: $message"
  incr ::failures
}

proc read_file {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return $text
}

# Views and the sessions that read them
set view_readers {
  mangrove_srch.gds         gds
  mangrove_srch.lef         lef
  mangrove_srch.v           {netlist_func netlist_shift}
  mangrove_srch_pg.v        netlist_pg
  mangrove_srch_ss.spef     {block_func_ss block_shift_ss sdc_func_ss sdc_shift_ss}
  mangrove_srch_tt.spef     {block_func_tt block_shift_tt sdc_func_tt sdc_shift_tt}
  mangrove_srch_ff.spef     {block_func_ff block_shift_ff sdc_func_ff sdc_shift_ff}
  mangrove_srch_func_ss.sdc  {netlist_func sdc_func_ss}
  mangrove_srch_func_tt.sdc  sdc_func_tt
  mangrove_srch_func_ff.sdc  sdc_func_ff
  mangrove_srch_shift_ss.sdc {netlist_shift sdc_shift_ss}
  mangrove_srch_shift_tt.sdc sdc_shift_tt
  mangrove_srch_shift_ff.sdc sdc_shift_ff
  mangrove_srch_func_ss_model.sdc  corner_func_ss
  mangrove_srch_func_ff_model.sdc  corner_func_ff
  mangrove_srch_shift_ss_model.sdc corner_shift_ss
  mangrove_srch_shift_ff_model.sdc corner_shift_ff
  mangrove_srch_func_ss.lib        {model_func_ss corner_func_ss}
  mangrove_srch_func_ss_early.lib  {model_func_ss corner_func_ss}
  mangrove_srch_func_ff.lib        {model_func_ff corner_func_ff}
  mangrove_srch_func_ff_early.lib  {model_func_ff corner_func_ff}
  mangrove_srch_shift_ss.lib       {model_shift_ss corner_shift_ss}
  mangrove_srch_shift_ss_early.lib {model_shift_ss corner_shift_ss}
  mangrove_srch_shift_ff.lib       {model_shift_ff corner_shift_ff}
  mangrove_srch_shift_ff_early.lib {model_shift_ff corner_shift_ff}
}

# Judge each session
set sessions {}
foreach {view readers} $view_readers {
  foreach reader $readers {
    dict set sessions $reader ""
  }
}
dict for {session unused} $sessions {
  set code [expr {[file exists $work/$session.rc] ? [string trim [read_file $work/$session.rc]] : "none"}]
  set status [expr {[file exists $work/$session.status] ? [string trim [read_file $work/$session.status]] : ""}]
  if {$code eq "0" && [string match "PASS *" $status]} {
    dict set sessions $session [string range $status 5 end]
    continue
  }
  set reason ""
  if {[file exists $work/$session.log]} {
    foreach line [split [read_file $work/$session.log] "\n"] {
      if {[regexp {^handoff-check: FAIL \S+ (.*)$} $line -> found]} {
        set reason $found
      }
    }
  }
  if {$reason eq ""} {
    set reason "exit code $code and no result, see $work/$session.log"
  }
  dict set sessions $session FAIL
  fail $session $reason
}

# List the views
puts ""
puts [format "%-33s %12s  %-48s %s" View Bytes "Read by" Result]
foreach {view readers} $view_readers {
  set path $views/$view
  if {![file exists $path]} {
    fail $view "missing"
    puts [format "%-33s %12s  %-48s %s" $view missing [join $readers ", "] FAIL]
    continue
  }
  set size [file size $path]
  if {$size == 0} {
    fail $view "empty"
  }
  set result PASS
  foreach reader $readers {
    if {[dict get $sessions $reader] eq "FAIL"} {
      set result FAIL
    }
  }
  if {$size == 0} {
    set result FAIL
  }
  puts [format "%-33s %12d  %-48s %s" $view $size [join $readers ", "] $result]
}

# Compare the port lists
set reference ""
foreach list {lef netlist_func netlist_shift netlist_pg model_func_ss model_func_ff model_shift_ss model_shift_ff} {
  if {![file exists $work/$list.ports]} {
    continue
  }
  set ports [split [string trim [read_file $work/$list.ports]] "\n"]
  if {$reference eq ""} {
    set reference $ports
    set reference_name $list
    continue
  }
  if {$ports ne $reference} {
    fail $list "its [llength $ports] ports differ from the [llength $reference] of $reference_name"
  }
}
if {$reference ne ""} {
  puts ""
  puts "handoff-check: [llength $reference] signal ports, the same in every view read"
}

# Compare slack tables
# Slack in ps at every port, from the routed block with its own constraints and from another reading
# of the same mode and corner. A model may be at most 5 ps optimistic and 30 ps pessimistic against
# the block in each port group. A hand-off SDC may move no port's slack by more than 1 ps.
set optimistic_bound 5.0
set pessimistic_bound 30.0
set port_bound 1.0

proc number {value} {
  return [expr {$value eq "none" ? "-" : [format %.1f $value]}]
}

proc difference {block other} {
  if {$block eq "none" && $other eq "none"} {
    return "-"
  }
  if {$block eq "none" || $other eq "none"} {
    return "only one"
  }
  return [format %+.1f [expr {$other - $block}]]
}

# {port {group setup hold}}
proc read_slack {path} {
  set table {}
  foreach line [split [string trim [read_file $path]] "\n"] {
    lassign $line group port setup hold
    dict set table $port [list $group $setup $hold]
  }
  return $table
}

proc worse {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

# {group {setup hold}}, the worst port of each group
proc group_slack {table} {
  set groups {}
  dict for {port entry} $table {
    lassign $entry group setup hold
    if {![dict exists $groups $group]} {
      dict set groups $group [list none none]
    }
    lassign [dict get $groups $group] worst_setup worst_hold
    dict set groups $group [list [worse $worst_setup $setup] [worse $worst_hold $hold]]
  }
  return $groups
}

proc slack_files {first second} {
  foreach name [list $first $second] {
    if {![file exists $::work/$name.slack]} {
      return 0
    }
  }
  return 1
}

# Models against the block, port group by port group, within the bounds
proc compare_models {runs} {
  set format "%-6s %-6s %-13s %9s %9s %8s   %9s %9s %8s"
  puts ""
  puts "Timing models in the wrapper against the routed block (ps); a positive difference is optimistic"
  puts [format $format Mode Corner "Port group" Setup Model Diff Hold Model Diff]
  foreach run $runs {
    lassign [split $run _] mode corner
    if {![slack_files block_$run model_$run]} {
      puts [format "%-6s %-6s %s" $mode [string toupper $corner] "no comparison, a session failed"]
      continue
    }
    set block [group_slack [read_slack $::work/block_$run.slack]]
    dict for {group slack} [group_slack [read_slack $::work/model_$run.slack]] {
      if {![dict exists $block $group]} {
        fail model_$run "port group $group is not in the block's table"
        continue
      }
      lassign $slack setup hold
      lassign [dict get $block $group] block_setup block_hold
      puts [format $format $mode [string toupper $corner] $group \
        [number $block_setup] [number $setup] [difference $block_setup $setup] \
        [number $block_hold] [number $hold] [difference $block_hold $hold]]
      foreach {side value block_value} [list setup $setup $block_setup hold $hold $block_hold] {
        set diff [difference $block_value $value]
        if {$diff eq "-"} {
          continue
        }
        if {$diff eq "only one"} {
          fail model_$run "$group $side is constrained in only one of the block and the model"
        } elseif {$diff > $::optimistic_bound} {
          fail model_$run "$group $side is optimistic by $diff ps, more than $::optimistic_bound ps"
        } elseif {$diff < -$::pessimistic_bound} {
          fail model_$run "$group $side is pessimistic by [expr {-$diff}] ps, more than $::pessimistic_bound ps"
        }
      }
    }
  }
}

# Another reading against a reference, port by port, within 1 ps
proc compare_ports {title reference_prefix other_prefix runs} {
  set format "%-6s %-6s %10s %-22s %10s %-22s"
  puts ""
  puts $title
  puts [format $format Mode Corner Setup "worst port" Hold "worst port"]
  foreach run $runs {
    lassign [split $run _] mode corner
    if {![slack_files ${reference_prefix}_$run ${other_prefix}_$run]} {
      puts [format "%-6s %-6s %s" $mode [string toupper $corner] "no comparison, a session failed"]
      continue
    }
    set reference [read_slack $::work/${reference_prefix}_$run.slack]
    set other [read_slack $::work/${other_prefix}_$run.slack]
    set worst [dict create setup {0.0 -} hold {0.0 -}]
    dict for {port entry} $reference {
      if {![dict exists $other $port]} {
        fail ${other_prefix}_$run "port $port is not in its table"
        continue
      }
      lassign $entry group setup hold
      lassign [dict get $other $port] other_group other_setup other_hold
      foreach {side value other_value} [list setup $setup $other_setup hold $hold $other_hold] {
        set diff [difference $value $other_value]
        if {$diff eq "-"} {
          continue
        }
        if {$diff eq "only one"} {
          fail ${other_prefix}_$run "$port $side is constrained in only one reading"
          continue
        }
        if {abs($diff) > abs([lindex [dict get $worst $side] 0])} {
          dict set worst $side [list $diff $port]
        }
        if {abs($diff) > $::port_bound} {
          fail ${other_prefix}_$run "$port $side differs by $diff ps, more than $::port_bound ps"
        }
      }
    }
    lassign [dict get $worst setup] setup_diff setup_port
    lassign [dict get $worst hold] hold_diff hold_port
    puts [format $format $mode [string toupper $corner] [format %+.1f $setup_diff] $setup_port \
      [format %+.1f $hold_diff] $hold_port]
  }
}

set model_runs {func_ss func_ff shift_ss shift_ff}
set all_runs {func_ss func_tt func_ff shift_ss shift_tt shift_ff}
compare_models $model_runs
compare_ports "Model SDC against the block's constraints in numbers, both with the models (ps)" model corner $model_runs
compare_ports "Hand-off SDC against the sign-off's constraints, both on the routed block (ps)" block sdc $all_runs

foreach mode {func shift} {
  if {[file exists $work/block_${mode}_tt.slack]} {
    puts ""
    puts "Routed block alone at TT, $mode (ps)"
    dict for {group slack} [group_slack [read_slack $work/block_${mode}_tt.slack]] {
      lassign $slack setup hold
      puts [format "%-13s setup %9s  hold %9s" $group [number $setup] [number $hold]]
    }
  }
}

puts ""
if {$failures > 0} {
  puts "handoff-check: FAIL: $failures problems with the views"
  exit 1
}
puts "handoff-check: PASS: every view read back"
