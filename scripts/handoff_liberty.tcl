# Hand-off timing model of one mode and corner

# Run with openroad -no_init -exit, one session per corner: with several corners loaded the model
# of the fast corner takes the slow clock-to-output times and hides hold. HANDOFF_CONSTRAINTS is the
# hand-off SDC of the mode, HANDOFF_LIBS the corner's Liberty, HANDOFF_OUT the model to write.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_message STA 1212

# Read the routed block
puts "handoff: reading $::env(HANDOFF_ODB) for the $mode model at $corner"
read_db $::env(HANDOFF_ODB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_spef $::env(HANDOFF_SPEF)

# Take the clock drivers out of the constraints
# write_timing_model adds the delay of a clock port's driving cell to every arc of that clock, and
# the chip brings its own clock driver. The mode's hand-off SDC is read without the driving cells
# on the clock source ports.
set source [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend clock_ports $port
  }
}
if {[llength $clock_ports] == 0} {
  puts "handoff: FAIL: no clock on a port in $::env(HANDOFF_CONSTRAINTS)"
  exit 1
}
set model_sdc $::env(HANDOFF_TEMP)/model_${mode}_[string tolower $corner].sdc
set target [open $model_sdc w]
set removed 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    incr removed
    continue
  }
  puts $target $line
}
close $target
if {$removed != [llength $clock_ports]} {
  puts "handoff: FAIL: $removed clock driving cells found for the clock ports $clock_ports"
  exit 1
}
puts "handoff: driving cells taken off [join $clock_ports {, }]"
read_sdc $model_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set name mangrove_srch_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name mangrove_srch $::env(HANDOFF_OUT).model

# Declare VDD and VSS as supply pins
# write_timing_model gives VDD and VSS as plain inputs, which a chip netlist without supplies
# would leave floating. They become pg_pin groups at the corner's voltage.
set source [open $::env(HANDOFF_OUT).model]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  puts "handoff: FAIL: the model gives no nominal voltage"
  exit 1
}
set supplies 0
foreach {net type} {VDD power VSS ground} {
  set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : primary_$type;\n    }"
  incr supplies [regsub $pin $text $group text]
}
if {$supplies != 2} {
  puts "handoff: FAIL: $supplies of the supply pins VDD and VSS found in the model"
  exit 1
}
regsub {\n(\s*)nom_voltage[^\n]*\n} $text "&\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);\n" text
set target [open $::env(HANDOFF_OUT).part w]
puts -nonewline $target $text
close $target
file delete $::env(HANDOFF_OUT).model
file rename -force $::env(HANDOFF_OUT).part $::env(HANDOFF_OUT)
puts "handoff: [file tail $::env(HANDOFF_OUT)] written, [file size $::env(HANDOFF_OUT)] bytes"
