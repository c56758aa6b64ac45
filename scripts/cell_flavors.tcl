# Standard cells by threshold flavor

set script_label cell_flavors
source [file join [file dirname [info script]] script_setup.tcl]

proc microns {rect} {
  return [format "%.3f\t%.3f\t%.3f\t%.3f" \
    [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}

# Read the database
set database [setting FLAVOR_ODB]
set table_file [setting FLAVOR_TABLE]
if {![file readable $database]} {
  fail "cannot read $database"
}
puts "cell_flavors: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Sort the instances by flavor
# Physical-only cells are told apart as in the unit attribution.
set lines {}
set unknown {}
set physical 0
set macros 0
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    lappend lines "macro\t$name\t$master_name\t-\t[microns [$inst getBBox]]"
    incr macros
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  switch -regexp -- $master_name {
    {_ASAP7_75t_SL$} { set flavor SLVT }
    {_ASAP7_75t_L$} { set flavor LVT }
    {_ASAP7_75t_R$} { set flavor RVT }
    default {
      lappend unknown $master_name
      continue
    }
  }
  dict incr counts $flavor
  lappend lines "cell\t$name\t$master_name\t$flavor\t[microns [$inst getBBox]]"
}
set standard [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
if {[llength $unknown] > 0} {
  fail "no flavor suffix on the masters of [llength $unknown] of [expr {$standard + [llength $unknown]}]\
    standard cells, such as [lrange [lsort -unique $unknown] 0 9]"
}
if {$standard == 0} {
  fail "$database holds no standard cell"
}
puts "cell_flavors: $standard standard cells, $physical physical-only cells left out, $macros macros"
dict for {flavor count} $counts {
  puts [format "cell_flavors: %-4s %6d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $standard}]]
}

# Write the table
file mkdir [file dirname $table_file]
set handle [open $table_file.partial w]
puts $handle "# Written by scripts/cell_flavors.tcl from $database"
puts $handle [join {kind name master flavor x1 y1 x2 y2} \t]
puts $handle "die\t[$block getName]\t-\t-\t[microns [$block getDieArea]]"
puts $handle [join $lines \n]
close $handle
file rename -force $table_file.partial $table_file
puts "cell_flavors: wrote $table_file"
