# Static IR drop of the routed block

proc fail {message} {
  puts "ir_static: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc readable {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

# Read the settings and check the inputs
set odb [readable [setting IR_ODB]]
set spef [readable [setting IR_SPEF]]
set sdc [readable [setting IR_SDC]]
set corner [setting IR_CORNER TT]
set volts [setting IR_VOLTS 0.7]
set resistance [setting IR_RC kit]
set activity [setting IR_ACTIVITY vectorless]
set macro_mw [setting IR_MACRO_MW none]
set macro_mode [setting IR_MACRO_MODE set]
set sources [setting IR_SOURCES pins]
set edit [setting IR_EDIT none]
set out [setting IR_OUT]
set platform [setting FLOW_HOME]/platforms/asap7
if {$activity ne "vectorless"} { readable $activity }
if {$edit ne "none"} { readable $edit }
file mkdir $out

# Read the libraries of the corner
# SS repeats the flow's final report, which loads its slow and fast sets as two corners and solves at
# the slow one. TT takes every flavor, as sign-off does. The SRAM models exist at the typical corner
# only, so every corner reads the same macro Liberty.
proc kit_libraries {platform flavors process} {
  set files {}
  foreach flavor $flavors {
    foreach group {AO_*_nldm_211120.lib.gz INVBUF_*_nldm_220122.lib.gz OA_*_nldm_211120.lib.gz
                   SEQ_*_nldm_220123.lib SIMPLE_*_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${flavor}_$process] $group]
    }
  }
  return $files
}
set macro_libraries [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x28.lib]
set driver_ss $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set driver_ff $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
switch $corner {
  SS {
    set scenes [dict create \
      slow [concat [kit_libraries $platform {LVT SLVT} SS] $driver_ss $macro_libraries] \
      fast [concat [kit_libraries $platform {LVT SLVT} FF] $driver_ff $macro_libraries]]
  }
  TT {
    set scenes [dict create typical [concat [kit_libraries $platform {RVT LVT SLVT} TT] $macro_libraries]]
  }
  default { fail "IR_CORNER is $corner, not SS or TT" }
}
define_corners {*}[dict keys $scenes]
dict for {scene files} $scenes {
  puts "ir_static: corner $scene, [llength $files] Liberty files"
  foreach file $files { read_liberty -corner $scene [readable $file] }
}
set scene [lindex [dict keys $scenes] 0]
puts "ir_static: solving at corner $scene with a supply of $volts V"

# Read the layout and its parasitics
puts "ir_static: layout $odb"
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "ir_static: parasitics $spef"
read_spef $spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$edit ne "none"} {
  puts "ir_static: editing the layout in memory with $edit"
  source $edit
}

# Set the supply resistance
# The flow's values are those in the database, which the final report set from the platform's
# estimates and its own M8 and M9 figures. The kit's are those of the sign-off extraction, in ohm
# per square and ohm per cut.
switch $resistance {
  flow {}
  kit {
    foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  default { fail "IR_RC is $resistance, not flow or kit" }
}
set table {}
foreach layer {M1 M2 M5 M8 M9 V5 V8} { lappend table $layer [format %.3f [[$tech findLayer $layer] getResistance]] }
puts "ir_static: $resistance resistance, $table"

# Annotate the activity
switch -glob $activity {
  vectorless { puts "ir_static: vectorless activity, the defaults of the power analysis" }
  *.saif {
    set scope [setting IR_SCOPE]
    puts "ir_static: activity from $activity, scope $scope"
    read_saif -scope $scope $activity
  }
  *.tcl {
    # A table as the sign-off's activity step writes it, which fills ::so::activity
    puts "ir_static: activity from $activity"
    namespace eval ::so {}
    source $activity
  }
  default { fail "IR_ACTIVITY is $activity, not vectorless or a SAIF or Tcl file" }
}

# Count the pins that the activity reached
# Pins of the ungated clock tree take the clock's rate from the constraints, which the simulation
# gives them as well.
if {$activity ne "vectorless"} {
  set pins 0
  set reached 0
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} { continue }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd]} { continue }
      incr pins
      if {[lindex [get_property $pin activity] 2] in {user vcd saif clock}} { incr reached }
    }
  }
  set annotated [expr {100.0 * $reached / $pins}]
  puts "ir_static: [format %.1f $annotated]% of $pins cell pins annotated"
  set minimum [setting IR_MIN_ANNOTATED 95]
  if {$annotated < $minimum} { fail "only [format %.1f $annotated]% of the pins are annotated, at least $minimum% needed" }
}

# Sum the power and set the macros
# The solver adds a power set on an instance to the one it finds from Liberty, so a macro is given
# only the difference. Its own report then counts the set part alone, so read the total printed
# here. IR_MACRO_MODE=add puts the figure on top of Liberty's, as sign-off does, and set makes the
# figure the macro's whole power unless Liberty gives more.
set total 0.0
set macros 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} { continue }
  set watts [lindex [sta::instance_power $inst [sta::find_scene $scene]] 3]
  set master [get_property $inst ref_name]
  if {$macro_mw ne "none" && [dict exists $macro_mw $master]} {
    set figure [expr {[dict get $macro_mw $master] * 1e-3}]
    switch $macro_mode {
      add { set extra $figure }
      set { set extra [expr {max(0.0, $figure - $watts)}] }
      default { fail "IR_MACRO_MODE is $macro_mode, not add or set" }
    }
    puts [format "ir_static: %s %s, %.3f mW from Liberty, %.3f mW solved" [get_full_name $inst] $master \
      [expr {$watts * 1e3}] [expr {($watts + $extra) * 1e3}]]
    psm::set_inst_power [sta::sta_to_db_inst $inst] [sta::find_scene $scene] $extra
    set watts [expr {$watts + $extra}]
    incr macros
  }
  set total [expr {$total + $watts}]
}
if {$macro_mw ne "none" && $macros == 0} { fail "no instance of $macro_mw" }
puts [format "ir_static: %.2f mW in all" [expr {$total * 1e3}]]

# Feed each net at its pins
# The database's pins are the M9 straps, each given in full and at both die edges, and the solver
# feeds a net over every pin it has. With IR_SOURCES=pins the pins are kept as plain wires and one
# new pin holds the same boxes, which is how sign-off feeds the block. It gives the same sources.
if {$sources eq "pins"} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
      }
    }
    if {$boxes eq ""} { fail "$name has no pins" }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes { odb::dbSBox_create $wire {*}$box STRIPE }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach box $boxes { odb::dbBox_create $pin {*}$box }
    $pin setPlacementStatus FIRM
    puts "ir_static: $name fed at [llength $boxes] pin boxes"
  }
} elseif {$sources ne "flow"} {
  fail "IR_SOURCES is $sources, not flow or pins"
}

# Solve each net
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name [setting IR_NETS {VDD VSS}] {
  puts "ir_static: solving $name"
  file delete $out/$name.voltage.csv
  analyze_power_grid -net $name -corner $scene -voltage_file $out/$name.voltage.csv
}
puts "ir_static: done"
