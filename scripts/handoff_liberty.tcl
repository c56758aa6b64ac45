# Hand-off timing models of one mode and corner: the block's side

# Run with openroad -no_init -exit, one session per corner. HANDOFF_CONSTRAINTS is the hand-off SDC
# of the mode and corner, HANDOFF_LIBS the corner's Liberty. The session writes the structure of the
# model and the block's timing at its ports into HANDOFF_TEMP, and scripts/handoff_liberty_arcs.tcl
# turns them into the models.
#
# write_timing_model gives the pins, buses, capacitances and output tables, but its arc values
# can't serve. It ignores set_timing_derate, measures input arcs from the port ahead of the port's
# driving cell, so that the chip's own driver is counted twice, and keeps one clock-to-output value
# for setup and hold alike. Every arc value is therefore taken again from the routed block with the
# sign-off's derates.
source [file dirname [info script]]/handoff_ports.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_message STA 1212

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

# Read the routed block
puts "handoff: reading $::env(HANDOFF_ODB) for the $mode models at $corner"
read_db $::env(HANDOFF_ODB)
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_CONSTRAINTS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the structure of the model
set name mangrove_srch_${mode}_[string tolower $corner]
set structure $::env(HANDOFF_TEMP)/${name}_structure.lib
write_timing_model -library_name $name -cell_name mangrove_srch $structure

# Arrival at a pin, in ps, or "" where no path arrives
proc arrival {pin transition side} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc slack_or_none {value} {
  return [expr {$value eq "" || $value > 1e20 ? "none" : $value}]
}

# Read the clocks and the port bounds of the constraints
set source [open $::env(HANDOFF_CONSTRAINTS)]
set constraints [read $source]
close $source
regsub -all {\\\n\s*} $constraints { } constraints
set block [dict create]
foreach clock {core_clk fabric_clk} {
  dict set block period $clock [get_property [get_clocks $clock] period]
  foreach side {setup hold} {
    if {![regexp "\nset_clock_uncertainty -$side (\[0-9.\]+) $clock\n" $constraints -> value]} {
      fail "no $side uncertainty of $clock in $::env(HANDOFF_CONSTRAINTS)"
    }
    dict set block uncertainty $clock $side $value
  }
}
dict set block max_delay {}
foreach line [split $constraints "\n"] {
  if {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\] ([0-9.]+)$} $line -> port value]} {
    dict set block max_delay $port $value
  }
}

# Take the slack and arrivals at every port
# The slack is kept by transition at the port. Ports under case analysis and ports without a
# constrained path get none.
sta::worst_slack_cmd max
set ports 0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$port_name in {core_clk fabric_clk} || $direction ni {input output}} {
    continue
  }
  incr ports
  set constant [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}}]
  dict set block direction $port_name $direction
  foreach side {max min} {
    dict set block constrained $port_name $side [expr {!$constant && [port_slack $port $side] ne "none"}]
  }
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      foreach side {max min} {
        dict set block slack $port_name $side $transition \
          [slack_or_none [get_property $port slack_${side}_$transition]]
      }
    } else {
      foreach side {max min} {
        dict set block arrival $port_name $side $transition \
          [arrival [sta::get_port_pin_error port $port] $transition $side]
      }
    }
  }
}

# Take the earliest and the latest clock arrival at the registers of each clock
foreach clock {core_clk fabric_clk} {
  foreach transition {rise fall} {
    foreach side {min max} {
      set extreme ""
      foreach pin [all_registers -clock $clock -clock_pins] {
        set time [arrival $pin $transition $side]
        if {$time eq ""} {
          continue
        }
        if {$extreme eq "" || ($side eq "min" ? $time < $extreme : $time > $extreme)} {
          set extreme $time
        }
      }
      if {$extreme eq ""} {
        fail "no register of $clock has a $side $transition clock arrival"
      }
      dict set block tree $clock $side $transition $extreme
    }
  }
}

# Write the block's side for the arc session
set target [open $::env(HANDOFF_TEMP)/${name}_block.tcl w]
puts $target [list set block $block]
close $target
puts "handoff: block timing of $ports ports written for [file tail $structure]"
