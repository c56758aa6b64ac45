# Timing model in the wrapper

# Run with sta -no_init -exit. HANDOFF_RUN is the mode and corner (func_ss, ...), HANDOFF_LIBS the
# corner's Liberty of the port driver. The late model is read for setup and the early model for
# hold, linked under tests/cases/handoff_wrapper.v and timed with the wrapper constraints that the
# block session of the same run wrote. With HANDOFF_CORNER_SDC=1 they are timed with the hand-off
# model SDC of that mode and corner instead.
source [file dirname [info script]]/handoff_ports.tcl
lassign [split $::env(HANDOFF_RUN) _] mode corner
set work $::env(HANDOFF_CHECK_WORK)
set run $::env(HANDOFF_RUN)
set model $::env(HANDOFF_VIEWS)/mangrove_srch_$run.lib
set early_model $::env(HANDOFF_VIEWS)/mangrove_srch_${run}_early.lib
set corner_sdc [expr {[info exists ::env(HANDOFF_CORNER_SDC)] && $::env(HANDOFF_CORNER_SDC)}]
if {$corner_sdc} {
  set name corner_$run
  set constraints $::env(HANDOFF_VIEWS)/mangrove_srch_${run}_model.sdc
} else {
  set name model_$run
  set constraints $work/wrapper_$run.sdc
}

proc fail {message} {
  puts "handoff-check: FAIL $::name: $message"
  exit 1
}

# Read the model and link the wrapper
puts "handoff-check: models [file tail $model] and [file tail $early_model] in the wrapper"
foreach file [list $model $early_model] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "[file tail $file] is missing or empty"
  }
}
if {$corner_sdc && (![file exists $constraints] || [file size $constraints] == 0)} {
  fail "[file tail $constraints] is missing or empty"
}
if {![file exists $constraints]} {
  fail "no wrapper constraints, the block session of $run did not finish"
}
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
foreach {file side library} [list $model -max mangrove_srch_$run $early_model -min mangrove_srch_${run}_early] {
  if {[catch {read_liberty $side $file} message]} {
    fail "read_liberty $side [file tail $file]: $message"
  }
  if {[get_lib_cells -quiet $library/mangrove_srch] eq ""} {
    fail "[file tail $file] has no cell mangrove_srch in library $library"
  }
}
read_verilog $::env(HANDOFF_WRAPPER)
if {[catch {link_design handoff_wrapper} message]} {
  fail "the wrapper does not link: $message"
}

# Check that every wrapper port reaches a model pin
set missing {}
set ports 0
foreach port [get_ports *] {
  incr ports
  if {[get_pins -quiet u_block/[get_full_name $port]] eq ""} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  fail "the model has no pin for [lrange $missing 0 9]"
}

# List the model's pins, bus bits rather than buses
set pins {}
foreach pin [get_lib_pins mangrove_srch_$run/mangrove_srch/*] {
  if {![$pin is_bus]} {
    lappend pins [get_name $pin]
  }
}
puts "handoff-check: $ports wrapper ports, [llength $pins] model pins"
if {!$corner_sdc} {
  set list [open $work/model_$run.ports w]
  puts $list [join [lsort $pins] "\n"]
  close $list
}

# Read the hand-off SDC of the corner
# The file is for a chip that times the block by its model, so it may name only ports and clocks,
# and every port but the clocks needs a minimum and a maximum delay.
if {$corner_sdc} {
  puts "handoff-check: constraints [file tail $constraints]"
  set scan [scan_constraints $constraints]
  foreach problem [dict get $scan problems] {
    fail $problem
  }
  if {[dict size [dict get $scan references]] > 0} {
    fail "reference pins [dict keys [dict get $scan references]], which a model has not"
  }
  if {[catch {read_sdc $constraints} message]} {
    fail "read_sdc [file tail $constraints]: $message"
  }
  set clocks [clock_names]
  if {$clocks ne {core_clk fabric_clk}} {
    fail "the clocks are $clocks"
  }
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  set missing [missing_port_delays $scan $names $clocks]
  if {[llength $missing] > 0} {
    fail "[llength $missing] port delays missing, such as [lrange $missing 0 4]"
  }
  puts "handoff-check: [file tail $constraints] read, clocks $clocks, every port delayed"
} else {
  read_sdc $constraints
}

# Exempt the models from the derates
# Their arcs carry the block's derates already. The wrapper's drivers keep the global ones.
foreach library [list mangrove_srch_$run mangrove_srch_${run}_early] {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells $library/mangrove_srch]
    set_timing_derate $side -cell_check 1.0 [get_lib_cells $library/mangrove_srch]
  }
}

# Time the ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_port_slack $work/$name.slack

set status [open $work/$name.status w]
puts $status "PASS [file tail $model] read, $ports ports linked, [file tail $constraints] read"
close $status
puts "handoff-check: PASS $name"
