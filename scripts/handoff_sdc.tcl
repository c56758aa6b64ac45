# Hand-off constraints of one mode

# Run with openroad -no_init -exit. HANDOFF_MODE is func or shift, HANDOFF_OUT the SDC to write,
# HANDOFF_LIBS_SLOW and HANDOFF_LIBS_FAST the Liberty of the two corners.
set mode $::env(HANDOFF_MODE)
suppress_message STA 1212

# Read the routed block at SS and FF
puts "handoff: reading $::env(HANDOFF_ODB) for the $mode constraints"
read_db $::env(HANDOFF_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints
# The port budgets count from the register nearest the mean clock arrival at both corners. write_sdc
# gives that register as the reference pin of each port delay, which holds at every corner, and
# the mean itself goes into the header.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set means {}
foreach clock {core_clk fabric_clk} {
  foreach corner {slow fast} {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
}

# Write the constraints back
set temp $::env(HANDOFF_OUT).write
write_sdc -no_timestamp -digits 4 $temp
set source [open $temp]
set lines [split [read $source] "\n"]
close $source
file delete $temp

# Find the reference registers
set references {}
set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
foreach line $lines {
  if {[regexp $pattern $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}

# Write the header and drop repeated lines
# Both corners load the SRAM Liberty, so write_sdc gives each macro derate twice.
set target [open $::env(HANDOFF_OUT).part w]
puts $target "# mangrove_srch constraints, $mode mode, written by scripts/handoff_sdc.tcl"
puts $target "# from flow/mangrove_srch.sdc on the routed layout ($::env(HANDOFF_RESULTS_NAME) results)."
puts $target "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty."
puts $target "# Port delays count from the clock arrival at a reference register, the one nearest the"
puts $target "# mean arrival of its clock at SS and FF. The means on this layout:"
foreach clock {core_clk fabric_clk} {
  if {![dict exists $references $clock]} {
    puts "handoff: FAIL: no port delay of $clock has a reference register"
    exit 1
  }
  puts $target [format "#   %-10s %.1f ps at SS, %.1f ps at FF, reference %s" $clock \
    [dict get $means $clock slow] [dict get $means $clock fast] [join [dict keys [dict get $references $clock]] {, }]]
  puts [format "handoff: %s mean clock arrival %.1f ps at SS, %.1f ps at FF" $clock \
    [dict get $means $clock slow] [dict get $means $clock fast]]
}
set seen {}
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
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

# Write the port delays as numbers for each corner
# An input that launches at the reference register's clock arrival plus d launches at the mean
# arrival plus d after the clock edge at the port; an output captured there needs d less the mean.
set pattern {^(set_(input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
foreach {corner tag} {slow ss fast ff} {
  set path [file rootname $::env(HANDOFF_OUT)]_$tag.sdc
  set target [open $path.part w]
  puts $target "# mangrove_srch constraints, $mode mode at [string toupper $tag], written by scripts/handoff_sdc.tcl"
  puts $target "# from flow/mangrove_srch.sdc on the routed layout ($::env(HANDOFF_RESULTS_NAME) results)."
  puts $target "# Times are in ps and capacitances in fF. Port delays count from the clock edge at the port and"
  puts $target "# hold the mean clock arrival at the registers at [string toupper $tag]:"
  foreach clock {core_clk fabric_clk} {
    puts $target [format "#   %-10s %.1f ps" $clock [dict get $means $clock $corner]]
  }
  set converted 0
  foreach line $written {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp $pattern $line -> command direction value middle clock rest]} {
      set mean [dict get $means $clock $corner]
      set value [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
      set line [format "%s %.4f %s %s" $command $value $middle $rest]
      incr converted
    }
    if {[string match "*-reference_pin*" $line]} {
      puts "handoff: FAIL: a port delay keeps its reference pin: $line"
      exit 1
    }
    puts $target $line
  }
  close $target
  file rename -force $path.part $path
  puts "handoff: [file tail $path] written, $converted port delays as numbers"
}
