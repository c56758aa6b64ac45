# Supply resistance seen by single cells

# Usage: IR_ODB=DATABASE IR_POINTS="X Y ..." IR_OUT=FOLDER openroad -exit scripts/ir_point.tcl
# For each point, in um, the cell nearest to it draws 1 mW alone at 0.7 V, and the script prints
# the drop at that cell over its current, on VDD and on VSS, with the kit's resistances and the
# block fed at its M9 pins.

proc fail {message} {
  puts "ir_point: FAIL: $message"
  exit 1
}

foreach name {IR_ODB IR_POINTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(IR_ODB)]} { fail "cannot read $::env(IR_ODB)" }
set points $::env(IR_POINTS)
if {[llength $points] == 0 || [llength $points] % 2} { fail "IR_POINTS needs pairs of x and y, not $points" }
set out $::env(IR_OUT)
file mkdir $out
set volts 0.7
set watts 1e-3

# Read the layout with the kit's resistance
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set units [$block getDbUnitsPerMicron]

# Draw the current at each point in turn
set previous ""
foreach {x y} $points {
  set best ""
  set distance Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    set away [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $units - $x, ([$box yMin] + [$box yMax]) / 2.0 / $units - $y)}]
    if {$away < $distance} {
      set distance $away
      set best $inst
    }
  }
  if {$best eq ""} { fail "no cell near ($x, $y)" }
  if {$previous ne ""} { psm::set_inst_power $previous [sta::cmd_scene] 0.0 }
  psm::set_inst_power $best [sta::cmd_scene] $watts
  set previous $best
  set name [string map {\\ {}} [$best getName]]

  # Read the voltage of that cell on each net
  set line "ir_point: ($x, $y) [$best getName]"
  foreach net {VDD VSS} {
    set supply [expr {$net eq "VDD" ? $volts : 0.0}]
    set file $out/point_${x}_${y}_$net.csv
    analyze_power_grid -net $net -voltage_file $file
    set table [open $file]
    set drop ""
    while {[gets $table row] >= 0} {
      set fields [split $row ,]
      if {[string map {\\ {}} [lindex $fields 0]] eq $name} { set drop [expr {abs($supply - [lindex $fields 5])}] }
    }
    close $table
    if {$drop eq ""} { fail "no voltage for [$best getName] in $file" }
    append line [format ", %s %.1f ohm" $net [expr {$drop / ($watts / $volts)}]]
  }
  puts $line
}
