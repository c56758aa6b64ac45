# SLVT share of the standard cells

# Run with openroad -no_init -exit. VT_ODB names the database and VT_LIMIT the largest allowed
# SLVT share in percent (35 by default, the specification's leakage budget). Taps, fill, decaps
# and macros are not counted. A cell whose flavor cannot be told from its name fails the check.
if {![info exists ::env(VT_ODB)]} {
  puts "vt_share: VT_ODB is not set"
  exit 1
}
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 35.0}]
if {![string is double -strict $limit]} {
  puts "vt_share: VT_LIMIT '$limit' is not a number"
  exit 1
}

# Read the database
puts "vt_share: reading $::env(VT_ODB)"
if {[catch {read_db $::env(VT_ODB)} message]} {
  puts "vt_share: cannot read the database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: the database holds no block"
  exit 1
}

# Count the cells by flavor
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr skipped $type
    continue
  }
  switch -regexp -matchvar match -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_SRAM$} { dict incr counts SRAM }
    default { lappend unknown [$master getName] }
  }
}

# Report
dict for {type count} $skipped {
  puts [format "vt_share: %-14s %6d not counted" $type $count]
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
if {[llength $unknown] > 0} {
  puts "vt_share: FAIL: no flavor for [llength $unknown] cells, such as [lsort -unique [lrange $unknown 0 9]]"
  exit 1
}
if {$total == 0} {
  puts "vt_share: FAIL: the database holds no standard cell"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "vt_share: %-5s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "vt_share: FAIL: SLVT is %.1f%% of %d standard cells, above the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "vt_share: PASS: SLVT is %.1f%% of %d standard cells, limit %s%%" $share $total $limit]
