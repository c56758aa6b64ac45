# Copy of a database with one cell on a master without a flavor suffix

# Run with openroad -no_init -exit. VT_LEFT_ODB is read, the first LVT inverter by name moves to a
# copy of its master named without the _ASAP7_75t_L suffix, and the copy is written to
# VT_LEFT_CASE_ODB, outside the flow's results.

# Read the database outside the timer
# The timer's callback on a master swap looks up the Liberty cell and crashes on a master that
# has none, so the database is opened on its own rather than with read_db.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(VT_LEFT_ODB)
set block [[$db getChip] getBlock]

# Find the first LVT inverter
set chosen ""
foreach inst [$block getInsts] {
  if {[regexp {^INVx[0-9]+_ASAP7_75t_L$} [[$inst getMaster] getName]]
      && ($chosen eq "" || [string compare [$inst getName] [$chosen getName]] < 0)} {
    set chosen $inst
  }
}
if {$chosen eq ""} {
  puts "vt_left_case: no LVT inverter in $::env(VT_LEFT_ODB)"
  exit 1
}
set original [$chosen getMaster]
set name [regsub {_ASAP7_75t_L$} [$original getName] {}]

# Copy its master under the bare name
set library [odb::dbLib_create $db vt_left_case [$db getTech]]
set master [odb::dbMaster_create $library $name]
$master setType [$original getType]
$master setWidth [$original getWidth]
$master setHeight [$original getHeight]
$master setSite [$original getSite]
foreach mterm [$original getMTerms] {
  odb::dbMTerm_create $master [$mterm getName] [$mterm getIoType] [$mterm getSigType]
}
$master setFrozen

# Swap the cell and write the copy
if {![$chosen swapMaster $master]} {
  puts "vt_left_case: cannot swap [$chosen getName] to $name"
  exit 1
}
puts "vt_left_case: [$chosen getName] is now $name instead of [$original getName]"
odb::write_db $db $::env(VT_LEFT_CASE_ODB)
puts "vt_left_case: wrote $::env(VT_LEFT_CASE_ODB)"
