# Hand-off constraints of one mode and corner

# Run with openroad -no_init -exit. HANDOFF_MODE is func or shift, HANDOFF_CORNER SS, TT or FF,
# HANDOFF_LIBS the corner's Liberty, HANDOFF_OUT the SDC to write for the block netlist and, where
# set, HANDOFF_MODEL_OUT the SDC with the port delays as numbers for the timing models.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_message STA 1212

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

# Read the routed block at the corner alone
# The port budgets count from the register nearest the mean clock arrival. Sign-off reads one
# corner per session and so picks that register at each corner, which this session repeats. With
# two corners loaded, one register serves both and its clock arrives up to 1.7 ps off the mean.
puts "handoff: reading $::env(HANDOFF_ODB) for the $mode constraints at $corner"
read_db $::env(HANDOFF_ODB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set means {}
foreach clock {core_clk fabric_clk} {
  dict set means $clock [mean_clock_arrival $clock]
}

# Write the constraints back
set temp $::env(HANDOFF_OUT).write
write_sdc -no_timestamp -digits 4 $temp
set source [open $temp]
set lines [split [read $source] "\n"]
close $source
file delete $temp

# Find the reference registers and their clock arrival
# OpenSTA counts a -max port delay from the late arrival at the reference pin and a -min delay
# from the early one.
set references {}
set arrivals {}
set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach line $lines {
  if {![regexp $pattern $line -> clock pin]} {
    continue
  }
  dict set references $clock $pin 1
  if {[dict exists $arrivals $pin]} {
    continue
  }
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      fail "no clock arrives at the reference pin $pin"
    }
    dict set arrivals $pin $side [sta::time_sta_ui [$path arrival]]
  }
}

# Write the header
set target [open $::env(HANDOFF_OUT).part w]
puts $target "# mangrove_srch constraints, $mode mode at $corner, written by scripts/handoff_sdc.tcl"
puts $target "# from flow/mangrove_srch.sdc on the routed layout ($::env(HANDOFF_RESULTS_NAME) results)."
puts $target "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty."
puts $target "# Port delays count from the clock arrival at a reference register, the one nearest the"
puts $target "# mean arrival of its clock at $corner, as in sign-off. On this layout:"
foreach clock {core_clk fabric_clk} {
  if {![dict exists $references $clock]} {
    fail "no port delay of $clock has a reference register"
  }
  foreach pin [dict keys [dict get $references $clock]] {
    puts $target [format "#   %-10s mean %.1f ps, reference %s at %.1f ps early, %.1f ps late" $clock \
      [dict get $means $clock] $pin [dict get $arrivals $pin min] [dict get $arrivals $pin max]]
  }
  puts [format "handoff: %s mean clock arrival %.1f ps at %s" $clock [dict get $means $clock] $corner]
}
foreach line $lines {
  puts $target $line
}
close $target

# Check that nothing refers to the machine or the session
# Pin and port names are braced and may hold $ or /, so braced words are taken out first.
set source [open $::env(HANDOFF_OUT).part]
set written [split [read $source] "\n"]
close $source
set bad 0
set number 0
foreach line $written {
  incr number
  if {[string match "#*" $line]} {
    set text $line
    set pattern {(^|\s)/[A-Za-z]}
  } else {
    regsub -all {\{[^\}]*\}} $line {} text
    set pattern {\$|/|\msource\M|\menv\M|\mexec\M|\mfile\M}
  }
  if {[regexp $pattern $text]} {
    puts "handoff: FAIL: line $number of the constraints refers to a path or variable: $line"
    incr bad
  }
}
if {$bad > 0} {
  exit 1
}
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
puts "handoff: [file tail $::env(HANDOFF_OUT)] written, [llength $written] lines, no path or variable"

if {![info exists ::env(HANDOFF_MODEL_OUT)]} {
  exit 0
}

# Write the port delays as numbers for the timing models
# The model has no reference register, so each delay takes that register's arrival as a number,
# added to an input delay and taken from an output delay, late with -max and early with -min. The
# global derates stay, for the chip's cells around the model, and the SRAM derates and constraints
# on inner pins, which have nothing to bind to, are left out.
set path $::env(HANDOFF_MODEL_OUT)
set target [open $path.part w]
puts $target "# mangrove_srch port constraints for the timing models, $mode mode at $corner, written by"
puts $target "# scripts/handoff_sdc.tcl from flow/mangrove_srch.sdc on the routed layout ($::env(HANDOFF_RESULTS_NAME) results)."
puts $target "# Times are in ps and capacitances in fF. Port delays count from the clock edge at the port and"
puts $target "# hold the early (-min) or late (-max) clock arrival at the reference register of each clock:"
foreach clock {core_clk fabric_clk} {
  foreach pin [dict keys [dict get $references $clock]] {
    puts $target [format "#   %-10s %.1f ps early, %.1f ps late" $clock [dict get $arrivals $pin min] \
      [dict get $arrivals $pin max]]
  }
}
set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set converted 0
set dropped 0
foreach line $written {
  if {[string match "#*" $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp $pattern $line -> command direction value before pin after]} {
    if {[string match "* -clock_fall *" " $before $after "]} {
      fail "a port delay counts from a falling clock edge: $line"
    }
    if {[string match "* -min *" " $before $after "]} {
      set side min
    } elseif {[string match "* -max *" " $before $after "]} {
      set side max
    } else {
      fail "a port delay with a reference pin has neither -min nor -max: $line"
    }
    set arrival [dict get $arrivals $pin $side]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    puts $target [format "%s %.4f %s%s" $command $value $before $after]
    incr converted
    continue
  }
  if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $target
file rename -force $path.part $path
puts "handoff: [file tail $path] written, $converted port delays as numbers, $dropped lines on inner objects left out"
