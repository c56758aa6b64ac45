# VSS fed at one strap

# Keep the westmost M9 strap of VSS as its only pin. The other straps stay as metal, so the grid is
# whole but fed from the west edge alone, and the drop at peak activity must exceed the limit.
set net [[ord::get_db_block] findNet VSS]
set boxes {}
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set kept 0
foreach box $boxes {
  if {[lindex $box 1] == $west} {
    odb::dbBox_create $pin {*}$box
    incr kept
  }
}
$pin setPlacementStatus FIRM
puts "ir_one_strap: VSS keeps $kept of [llength $boxes] pin boxes, at x [expr {$west / 1000.0}] um"
