# Hand-off timing models of one mode and corner: the arcs

# Run with sta -no_init -exit after scripts/handoff_liberty.tcl, which left the structure of the
# model and the block's timing at its ports in HANDOFF_TEMP. HANDOFF_LIBS is the corner's Liberty of
# the port driver, HANDOFF_MODEL_SDC the hand-off model SDC of the mode and corner. HANDOFF_OUT
# receives the model with the late clock-to-output arcs, for setup, and HANDOFF_OUT_EARLY the same
# model with the early ones, for hold.
#
# The arcs are counted from the model's pins as a chip's timer sees them: the structure is linked
# under tests/cases/handoff_wrapper.v, whose ports drive it through the constraints' driving cell
# with the global derates, and the arrival of each signal at the model's pin is read there. In the
# block the same driver sees the pin's wire as a resistive net, which gives it up to 7 ps more delay
# (fabric_rst_n, 13.6 fF) than the lumped pin capacitance of the model does.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name mangrove_srch_${mode}_[string tolower $corner]
set structure $::env(HANDOFF_TEMP)/${name}_structure.lib

proc fail {message} {
  puts "handoff: FAIL: $message"
  exit 1
}

# Read the block's side
source $::env(HANDOFF_TEMP)/${name}_block.tcl
puts "handoff: arcs of the $mode models at $corner"

# Link the structure in the wrapper
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_liberty $structure
read_verilog $::env(HANDOFF_WRAPPER)
link_design handoff_wrapper
read_sdc $::env(HANDOFF_MODEL_SDC)
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells $name/mangrove_srch]
  set_timing_derate $side -cell_check 1.0 [get_lib_cells $name/mangrove_srch]
}
report_worst_slack -max -digits 1

# Arrival at a pin of the model, in ps
proc pin_arrival {port transition side} {
  set pin [get_pins -quiet u_block/$port]
  if {$pin eq ""} {
    fail "the structure has no pin $port"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
  if {$path eq "NULL" || $path eq ""} {
    fail "no $side $transition arrival at the model pin $port"
  }
  return [sta::time_sta_ui [$path arrival]]
}

foreach clock {core_clk fabric_clk} {
  foreach side {min max} {
    set clock_pin($clock,$side) [pin_arrival $clock rise $side]
  }
  puts [format "handoff: %s reaches the model pin at %.1f ps early, %.1f ps late" $clock \
    $clock_pin($clock,min) $clock_pin($clock,max)]
}

# Input arcs from the block's slack
# With the clock at the pin at c and the data at d, the setup slack of a clocked input is
# period - uncertainty + c - setup arc - d, and under a maximum delay from the port it is
# bound - setup arc - d. The hold slack is d - c - uncertainty - hold arc. Each arc follows from
# the block's slack and the early or late arrivals at the model's pins.
proc input_arc {port clock type transition} {
  global block clock_pin
  if {$type eq "setup_rising"} {
    set slack [dict get $block slack $port max $transition]
    if {$slack eq "none"} {
      return ""
    }
    set data [pin_arrival $port $transition max]
    if {[dict exists $block max_delay $port]} {
      return [expr {[dict get $block max_delay $port] - $slack - $data}]
    }
    return [expr {[dict get $block period $clock] - [dict get $block uncertainty $clock setup] - $slack
      + $clock_pin($clock,min) - $data}]
  }
  set slack [dict get $block slack $port min $transition]
  if {$slack eq "none"} {
    return ""
  }
  set data [pin_arrival $port $transition min]
  return [expr {$data - $slack - [dict get $block uncertainty $clock hold] - $clock_pin($clock,max)}]
}

# Clock-to-output arcs at the output load of the constraints
proc output_arc {port clock transition side} {
  global block clock_pin
  set time [dict get $block arrival $port $side $transition]
  if {$time eq ""} {
    return ""
  }
  return [expr {$time - $clock_pin($clock,$side)}]
}

# Insertion delay from the clock pin to the earliest and the latest register
proc tree_arc {clock transition side} {
  global block clock_pin
  return [expr {[dict get $block tree $clock $side $transition] - $clock_pin($clock,$side)}]
}

# Output load of the constraints
set source [open $::env(HANDOFF_MODEL_SDC)]
set constraints [read $source]
close $source
if {![regexp {\nset_load -pin_load ([0-9.]+) } $constraints -> output_load]} {
  fail "no set_load in $::env(HANDOFF_MODEL_SDC)"
}

# Value of a table at a load, linear between its points
proc table_value {indices values load} {
  for {set i 1} {$i < [llength $indices] - 1} {incr i} {
    if {$load <= [lindex $indices $i]} {
      break
    }
  }
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Output load of the constraints
if {![regexp {\nset_load -pin_load ([0-9.]+) } $constraints -> output_load]} {
  fail "no set_load in $::env(HANDOFF_CONSTRAINTS)"
}

# Rewrite the structure's arcs
# Setup and hold constraints are scalars. A clock-to-output table keeps its slope over the load
# and is moved so that it gives the block's arc at the constraints' load. The timer looks the table
# up at the external load plus the pin's own capacitance, which write_timing_model sets to the
# block's wire up to the port (10.4 fF on scan_out[0], for example).
set source [open $structure]
set lines [split [read $source] "\n"]
close $source
set late {}
set early {}
set pin ""
set type ""
set group ""
set clock ""
set indices {}
set counts [dict create setup_rising 0 hold_rising 0 rising_edge 0 clock_tree_path 0]
set seen {}
foreach line $lines {
  set late_line $line
  set early_line $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set pin_capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> value] && $pin ne ""} {
    set pin_capacitance $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group]} {
    set indices {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
    set indices [split [string map {" " ""} $text] ,]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head text tail] && $type ne ""} {
    set values [split [string map {" " ""} $text] ,]
    set transition [expr {[string match rise* $group] || $group eq "cell_rise" ? "rise" : "fall"}]
    switch -glob -- $type,$group {
      setup_rising,*_constraint - hold_rising,*_constraint {
        set value [input_arc $pin $clock $type $transition]
        if {$value eq ""} {
          fail "$pin has a $type arc in the structure and no constrained $transition path in the block"
        }
        set late_line [format "%s%.3f%s" $head $value $tail]
        set early_line $late_line
        dict incr counts $type
        dict set seen $pin,$type 1
      }
      rising_edge,cell_* {
        set reference [table_value $indices $values [expr {$output_load + $pin_capacitance}]]
        foreach side {max min} {
          set value [output_arc $pin $clock $transition $side]
          if {$value eq ""} {
            fail "$pin has no $side $transition arrival in the block"
          }
          set moved [lmap entry $values { format %.3f [expr {$entry + $value - $reference}] }]
          set text [format "%s%s%s" $head [join $moved ,] $tail]
          if {$side eq "max"} {
            set late_line $text
          } else {
            set early_line $text
          }
        }
        dict incr counts rising_edge
      }
      rising_edge,*_transition {
      }
      *_clock_tree_path,cell_* {
        set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
        set value [tree_arc $pin $transition $side]
        if {$value eq ""} {
          fail "no register of $pin has a $side $transition arrival"
        }
        set late_line [format "%s%.3f%s" $head $value $tail]
        set early_line $late_line
        dict incr counts clock_tree_path
      }
      default {
        fail "unknown arc $type $group on $pin in the structure"
      }
    }
  }
  lappend late $late_line
  lappend early $early_line
}
puts "handoff: arcs from the block: [dict get $counts setup_rising] setup, [dict get $counts hold_rising] hold,\
  [dict get $counts rising_edge] clock-to-output tables, [dict get $counts clock_tree_path] insertion delays"

# Check that every constrained port has its arcs
dict for {port sides} [dict get $block constrained] {
  if {[dict get $block direction $port] ne "input"} {
    continue
  }
  foreach {side type} {max setup_rising min hold_rising} {
    if {[dict get $sides $side] && ![dict exists $seen $port,$type]} {
      fail "$port has a constrained path and no $type arc in the structure"
    }
  }
}

# Declare VDD and VSS as supply pins
# write_timing_model gives VDD and VSS as plain inputs, which a chip netlist without supplies
# would leave floating. They become pg_pin groups at the corner's voltage.
proc finish_model {lines library path} {
  set text [join $lines "\n"]
  regsub {library \(\S+\)} $text "library ($library)" text
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    fail "the model gives no nominal voltage"
  }
  set supplies 0
  foreach {net type} {VDD power VSS ground} {
    set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : primary_$type;\n    }"
    incr supplies [regsub $pin $text $group text]
  }
  if {$supplies != 2} {
    fail "$supplies of the supply pins VDD and VSS found in the model"
  }
  regsub {\n(\s*)nom_voltage[^\n]*\n} $text "&\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);\n" text
  set target [open $path.part w]
  puts -nonewline $target $text
  close $target
  file rename -force $path.part $path
  puts "handoff: [file tail $path] written, [file size $path] bytes"
}

finish_model $late $name $::env(HANDOFF_OUT)
finish_model $early ${name}_early $::env(HANDOFF_OUT_EARLY)
