# SLVT-heavy copy of a database for the SLVT share check

# Run with openroad -no_init -exit. VT_ODB is read, every second LVT standard cell that has an SLVT
# twin is swapped to it, and the copy is written to VT_SWAPPED_ODB, outside the flow's results.
read_db $::env(VT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every second LVT cell
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "vt_swap: $swapped of $seen LVT cells swapped to SLVT"

write_db $::env(VT_SWAPPED_ODB)
puts "vt_swap: wrote $::env(VT_SWAPPED_ODB)"
