# Hand-off check summary

# Run with tclsh after the reading sessions. HANDOFF_VIEWS names the views, HANDOFF_CHECK_WORK the
# folder where each session left its exit code, status, port list and slack table. Exits 1 when a
# view is missing or empty, a session failed or left no result, or the port lists differ.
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
  mangrove_srch_ss.spef     {block_func_ss block_shift_ss}
  mangrove_srch_tt.spef     block_func_tt
  mangrove_srch_ff.spef     {block_func_ff block_shift_ff}
  mangrove_srch_func.sdc    {netlist_func sdc_func_ss}
  mangrove_srch_shift.sdc   {netlist_shift sdc_shift_ss}
  mangrove_srch_func_ss.sdc  corner_func_ss
  mangrove_srch_func_ff.sdc  corner_func_ff
  mangrove_srch_shift_ss.sdc corner_shift_ss
  mangrove_srch_shift_ff.sdc corner_shift_ff
  mangrove_srch_func_ss.lib  {model_func_ss corner_func_ss}
  mangrove_srch_func_ff.lib  {model_func_ff corner_func_ff}
  mangrove_srch_shift_ss.lib {model_shift_ss corner_shift_ss}
  mangrove_srch_shift_ff.lib {model_shift_ff corner_shift_ff}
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
puts [format "%-27s %12s  %-32s %s" View Bytes "Read by" Result]
foreach {view readers} $view_readers {
  set path $views/$view
  if {![file exists $path]} {
    fail $view "missing"
    puts [format "%-27s %12s  %-32s %s" $view missing [join $readers ", "] FAIL]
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
  puts [format "%-27s %12d  %-30s %s" $view $size [join $readers ", "] $result]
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
# Slack in ps at the port groups, from the routed block with its own constraints and from the
# other reading of the same mode and corner.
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

proc read_slack {path} {
  set table {}
  foreach line [split [string trim [read_file $path]] "\n"] {
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  return $table
}

proc compare {title other runs} {
  set format "%-6s %-6s %-13s %9s %9s %8s   %9s %9s %8s"
  puts ""
  puts $title
  puts [format $format Mode Corner "Port group" Setup $other Diff Hold $other Diff]
  foreach {run prefix} $runs {
    lassign [split $run _] mode corner
    set block_file $::work/block_$run.slack
    set other_file $::work/${prefix}_$run.slack
    if {![file exists $block_file] || ![file exists $other_file]} {
      puts [format "%-6s %-6s %s" $mode [string toupper $corner] "no comparison, a session failed"]
      continue
    }
    set block [read_slack $block_file]
    dict for {group slack} [read_slack $other_file] {
      if {![dict exists $block $group]} {
        fail ${prefix}_$run "port group $group is not in the block's table"
        continue
      }
      lassign $slack setup hold
      lassign [dict get $block $group] block_setup block_hold
      puts [format $format $mode [string toupper $corner] $group \
        [number $block_setup] [number $setup] [difference $block_setup $setup] \
        [number $block_hold] [number $hold] [difference $block_hold $hold]]
    }
  }
}

compare "Timing model in the wrapper against the routed block (ps)" Model \
  {func_ss model func_ff model shift_ss model shift_ff model}
compare "Timing model with the corner's hand-off SDC against the routed block (ps)" Corner \
  {func_ss corner func_ff corner shift_ss corner shift_ff corner}
compare "Hand-off SDC against the block's own constraints, both on the routed block (ps)" Hand-off \
  {func_ss sdc shift_ss sdc}

if {[file exists $work/block_func_tt.slack]} {
  puts ""
  puts "Routed block alone at TT, func (ps)"
  foreach line [split [string trim [read_file $work/block_func_tt.slack]] "\n"] {
    lassign $line group setup hold
    puts [format "%-13s setup %9s  hold %9s" $group [number $setup] [number $hold]]
  }
}

puts ""
if {$failures > 0} {
  puts "handoff-check: FAIL: $failures problems with the views"
  exit 1
}
puts "handoff-check: PASS: every view read back"
