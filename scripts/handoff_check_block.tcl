# Port slack of the routed block

# Run with openroad -no_init -exit. HANDOFF_RUN is the mode and corner (func_ss, shift_ff, ...),
# HANDOFF_LIBS the corner's Liberty. The block is timed with the corner's hand-off SPEF and the
# mode's own constraints, as sign-off reads them, one corner per session. Besides the slack of each
# port group, the session writes the constraints for the model wrapper, with every port delay
# counted from the ideal clock edge. With HANDOFF_STANDALONE=1 the hand-off SDC of the mode and
# corner is read instead, and only the slack is written.
source [file dirname [info script]]/handoff_ports.tcl
lassign [split $::env(HANDOFF_RUN) _] mode corner
set work $::env(HANDOFF_CHECK_WORK)
set run $::env(HANDOFF_RUN)
set standalone [expr {[info exists ::env(HANDOFF_STANDALONE)] && $::env(HANDOFF_STANDALONE)}]
set name [expr {$standalone ? "sdc_$run" : "block_$run"}]
suppress_message STA 1212

proc fail {message} {
  puts "handoff-check: FAIL $::name: $message"
  exit 1
}

# Read the routed block with the hand-off parasitics
set spef $::env(HANDOFF_VIEWS)/mangrove_srch_$corner.spef
puts "handoff-check: block $mode at [string toupper $corner], parasitics [file tail $spef]"
read_db $::env(HANDOFF_ODB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail "[file tail $spef] is missing or empty"
}
if {[catch {read_spef $spef} message]} {
  fail "read_spef [file tail $spef]: $message"
}

# Count the nets left without parasitics
# Drivers with no load (clock-tree dummy loads, spare ties, an unread input) carry no wire and are
# not counted.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $driver]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net]]
  if {$pin ne ""} {
    set loads [expr {$loads - 1 + [llength [get_ports -quiet [get_full_name $net]]]}]
  }
  if {$loads > 0} {
    incr loaded
  }
}
puts "handoff-check: $unannotated drivers without parasitics, $loaded of them with a load"
if {$loaded > 0} {
  fail "[file tail $spef] leaves $loaded loaded nets without parasitics"
}

# Read the constraints
if {$standalone} {
  set sdc $::env(HANDOFF_VIEWS)/mangrove_srch_${mode}_$corner.sdc
  puts "handoff-check: constraints [file tail $sdc]"
  if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc [file tail $sdc]: $message"
  }
} else {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) [string toupper $corner]
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Time the ports
write_port_slack $work/$name.slack
if {$standalone} {
  set status [open $work/$name.status w]
  puts $status "PASS [file tail $sdc] timed with [file tail $spef]"
  close $status
  puts "handoff-check: PASS $name"
  exit 0
}

# Write the wrapper constraints
# The block's port delays count from the clock arrival at a reference register. The wrapper has no
# register, so each delay takes that arrival as a number, added to an input delay and taken from an
# output delay. The late arrival goes with -max and the early one with -min, as OpenSTA reads a
# reference pin. The global derates stay for the wrapper's own cells, as a chip keeps them, and
# the model session exempts the model itself. Constraints on inner pins and on the SRAM cells
# have nothing to bind to.
set temp $work/block_$run.write.sdc
write_sdc -no_timestamp -digits 4 $temp
set source [open $temp]
set text [read $source]
close $source
regsub -all {\\\n\s*} $text { } text

set target [open $work/wrapper_$run.sdc w]
puts $target "# Wrapper constraints, $mode mode at [string toupper $corner], written by scripts/handoff_check_block.tcl"
set arrivals {}
set dropped {}
foreach line [split $text "\n"] {
  if {[string match current_design* $line]
      || ([string match set_timing_derate* $line] && [string match *get_lib_cells* $line])} {
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*)$} $line -> command value rest]
    && [regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $rest -> before pin after]} {
    if {[string match "* -min *" " $rest "]} {
      set side min
    } elseif {[string match "* -max *" " $rest "]} {
      set side max
    } else {
      fail "a port delay with a reference pin has neither -min nor -max: $line"
    }
    if {[string match "* -clock_fall *" " $rest "]} {
      fail "a port delay counts from a falling clock edge, which the wrapper does not convert: $line"
    }
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      fail "no clock arrives at the reference pin $pin"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    dict set arrivals "$pin $side" $arrival
    if {$command eq "set_input_delay"} {
      set value [expr {$value + $arrival}]
    } else {
      set value [expr {$value - $arrival}]
    }
    puts $target [format "%s %.4f %s%s" $command $value $before $after]
    continue
  }
  if {[regexp {get_(pins|cells|nets)} $line]} {
    lappend dropped $line
    continue
  }
  puts $target $line
}
close $target
file delete $temp
dict for {key arrival} $arrivals {
  lassign $key pin side
  puts [format "handoff-check: reference %s %s arrival %.1f ps" $pin $side $arrival]
}
foreach line $dropped {
  puts "handoff-check: not in the wrapper constraints: $line"
}

set status [open $work/$name.status w]
puts $status "PASS [file tail $spef] read, $unannotated unloaded drivers without parasitics"
close $status
puts "handoff-check: PASS $name"
