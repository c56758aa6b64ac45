# Power split by threshold flavor and unit

set started [clock seconds]

set script_label power_split
source [file join [file dirname [info script]] script_setup.tcl]

proc microwatts {milliwatts} {
  return [format %.2f [expr {1000.0 * $milliwatts}]]
}

proc share {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

# Add one row of sums to another
proc add_sums {target source} {
  foreach {field value} $source {
    dict set target $field [expr {[dict get $target $field] + $value}]
  }
  return $target
}

set empty_sums [dict create cells 0 internal 0.0 switching 0.0 leakage 0.0 total 0.0 stated 0.0 no_liberty 0]
set flavors {SLVT LVT RVT}
set columns {corner flavor unit cells internal_mw switching_mw leakage_mw total_mw stated_mw no_liberty}

set step [setting POWER_STEP]
if {$step ni {corner summary}} {
  fail "POWER_STEP is $step, not corner or summary"
}

if {$step eq "summary"} {
  set work [setting POWER_WORK]
  set summary_file [setting POWER_SUMMARY]

  # Read the rows of every corner
  set databases {}
  set pin_counts {}
  set rows {}
  set keys {}
  foreach corner {TT SS FF} {
    set file [readable $work/$corner/power_split.tsv]
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      if {$number == 1} {
        if {![regexp {^# Written by scripts/power_split.tcl from (\S+) at (TT|SS|FF) with (\S+): ([0-9]+) pins, ([0-9]+) without annotated activity, power in mW$} \
                $line -> database header_corner activity pins unannotated] || $header_corner ne $corner} {
          fail "unparsed line $number of $file: $line"
        }
        dict set pin_counts $corner [list $pins $unannotated]
        lappend databases $database
        continue
      }
      set fields [split $line \t]
      if {$number == 2} {
        if {$fields ne $columns} {
          fail "unparsed line $number of $file: $line"
        }
        continue
      }
      if {[llength $fields] != 10 || [lindex $fields 0] ne $corner
          || [lindex $fields 1] ni [concat $flavors macro physical]
          || ![string is integer -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 9]]} {
        fail "unparsed line $number of $file: $line"
      }
      foreach value [lrange $fields 4 8] {
        if {![string is double -strict $value]} {
          fail "unparsed line $number of $file: $line"
        }
      }
      lassign $fields - flavor unit cells internal switching leakage total stated no_liberty
      set key [list $flavor $unit]
      dict set rows $corner $key [dict create cells $cells internal $internal switching $switching \
        leakage $leakage total $total stated $stated no_liberty $no_liberty]
      if {$corner eq "TT"} {
        lappend keys $key
      }
    }
    close $handle
    if {![dict exists $rows $corner]} {
      fail "$file holds no rows"
    }
  }

  # Check that the corners read the same layout
  if {[llength [lsort -unique $databases]] != 1} {
    fail "the corners were read from different databases: [lsort -unique $databases]"
  }
  foreach corner {SS FF} {
    if {[lsort [dict keys [dict get $rows $corner]]] ne [lsort $keys]} {
      fail "$corner has other flavor and unit rows than TT"
    }
    foreach key $keys {
      set tt_cells [dict get $rows TT $key cells]
      set cells [dict get $rows $corner $key cells]
      if {$cells != $tt_cells} {
        fail "$key has $tt_cells cells at TT and $cells at $corner"
      }
    }
  }

  # Gather leakage by flavor and by unit
  set groups {}
  set units {}
  foreach corner {TT SS FF} {
    foreach group [concat $flavors macro physical cells block] {
      dict set groups $corner $group $empty_sums
    }
    dict for {key sums} [dict get $rows $corner] {
      lassign $key flavor unit
      dict set groups $corner $flavor [add_sums [dict get $groups $corner $flavor] $sums]
      dict set groups $corner block [add_sums [dict get $groups $corner block] $sums]
      if {$flavor in $flavors} {
        dict set groups $corner cells [add_sums [dict get $groups $corner cells] $sums]
        if {![dict exists $units $corner $unit]} {
          dict set units $corner $unit $empty_sums
        }
        dict set units $corner $unit [add_sums [dict get $units $corner $unit] $sums]
      }
    }
  }
  set unit_order {}
  foreach key $keys {
    lassign $key flavor unit
    if {$flavor in $flavors && $unit ni $unit_order} {
      lappend unit_order $unit
    }
  }

  # Write the leakage table
  lassign [dict get $pin_counts TT] pins unannotated
  set text "Leakage of [lindex $databases 0] at TT, SS and FF (uW)\n"
  append text "Activity: $activity, $pins pins, $unannotated without annotated activity at TT\n"
  set macro_leakage [lmap corner {TT SS FF} {format %.6f [dict get $groups $corner macro leakage]}]
  if {[llength [lsort -unique $macro_leakage]] == 1} {
    append text "The macros leak the same at every corner, because their models are typical-only.\n"
  }
  append text \n
  set line_format "%-24s %7s %11s %11s %11s %9s"
  append text [format $line_format Flavor Cells TT SS FF "TT share"]\n
  set leakage_rows {}
  foreach {group label} [list SLVT SLVT LVT LVT RVT RVT cells "Standard cells" macro Macros physical "Physical only" block Block] {
    set values {}
    set precise {}
    foreach corner {TT SS FF} {
      set leakage [dict get $groups $corner $group leakage]
      lappend values [microwatts $leakage]
      lappend precise [format %.4f [expr {1000.0 * $leakage}]]
    }
    set row [dict get $groups TT $group]
    set row_share [share [dict get $row leakage] [dict get $groups TT block leakage]]
    if {[dict get $row no_liberty] > 0 && [dict get $row no_liberty] == [dict get $row cells]} {
      set values {- - -}
      set row_share -
    }
    append text [format $line_format $label [dict get $row cells] {*}$values $row_share]\n
    lappend leakage_rows [list flavor $group [dict get $row cells] {*}$precise]
  }
  set physical [dict get $groups TT physical]
  if {[dict get $physical no_liberty] > 0} {
    append text "[dict get $physical no_liberty] of the [dict get $physical cells] physical-only cells have no Liberty, so their leakage is not modelled.\n"
  }
  source [file dirname [info script]]/unit_attribution.tcl
  namespace upvar unit_attribution label unit_label
  set unit_label(clock_tree) "Clock tree"
  set unit_label(unattributed) "Unattributed"
  append text \n[format $line_format "Unit, standard cells" Cells TT SS FF "TT share"]\n
  foreach unit $unit_order {
    set values {}
    set precise {}
    foreach corner {TT SS FF} {
      set leakage [dict get $units $corner $unit leakage]
      lappend values [microwatts $leakage]
      lappend precise [format %.4f [expr {1000.0 * $leakage}]]
    }
    set text_label [expr {[info exists unit_label($unit)] ? $unit_label($unit) : $unit}]
    set cells [dict get $units TT $unit cells]
    append text [format $line_format $text_label $cells {*}$values \
      [share [dict get $units TT $unit leakage] [dict get $groups TT cells leakage]]]\n
    lappend leakage_rows [list unit $unit $cells {*}$precise]
  }

  # Add the power at TT
  set tt [dict get $groups TT block]
  set macro_tt [dict get $groups TT macro]
  set figures [dict create \
    internal_power_mw [dict get $tt internal] \
    switching_power_mw [dict get $tt switching] \
    leakage_power_mw [dict get $tt leakage] \
    macro_power_mw [expr {[dict get $macro_tt total] + [dict get $macro_tt stated]}] \
    power_mw [expr {[dict get $tt total] + [dict get $tt stated]}]]
  append text "\nPower at TT (mW), with the macro power stated in the sign-off limits added as sign-off adds it\n"
  set labels {internal_power_mw Internal switching_power_mw Switching leakage_power_mw Leakage \
    macro_power_mw "Macros, Liberty and stated" power_mw Total}

  # Compare with the sign-off report
  set report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : ""}]
  set mismatches {}
  if {$report eq ""} {
    foreach {name label} $labels {
      append text [format "%-28s %10.3f" $label [dict get $figures $name]]\n
    }
    append text "Not compared with a sign-off report, because POWER_REPORT is empty.\n"
  } else {
    set handle [open [readable $report]]
    set json [read $handle]
    close $handle
    if {![regexp {\n "figures": \{([^{}]*)\}} $json -> report_figures]} {
      fail "cannot find the figures of $report"
    }
    append text [format "%-28s %10s %10s %10s" "" "Split" "Sign-off" "Difference"]\n
    foreach {name label} $labels {
      if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $report_figures -> signoff_value]
          || ![string is double -strict $signoff_value]} {
        fail "$report has no figure $name"
      }
      set value [dict get $figures $name]
      set difference [expr {$value - $signoff_value}]
      if {abs($difference) < 0.00005} {
        set difference 0.0
      }
      append text [format "%-28s %10.3f %10.3f %10.4f" $label $value $signoff_value $difference]\n
      # Allow half of the last digit that sign-off prints (0.01 mW).
      if {abs($difference) > 0.005} {
        lappend mismatches [format "%s %.4f mW against %.4f mW" $name $value $signoff_value]
      }
    }
    append text "Compared with $report: agreement within 0.005 mW is required.\n"
  }

  # Write the summary
  set handle [open $summary_file w]
  puts -nonewline $handle $text
  close $handle
  set table_file [file rootname $summary_file].tsv
  set handle [open $table_file w]
  puts $handle "# Written by scripts/power_split.tcl from [lindex $databases 0], leakage in uW"
  puts $handle [join {kind name cells leakage_tt_uw leakage_ss_uw leakage_ff_uw} \t]
  foreach row $leakage_rows {
    puts $handle [join $row \t]
  }
  close $handle
  puts $text
  if {[llength $mismatches] > 0} {
    fail "the split disagrees with $report: [join $mismatches {, }]"
  }
  puts "power_split: wrote $summary_file and $table_file"
  exit 0
}

set corner [setting POWER_CORNER]
if {$corner ni {TT SS FF}} {
  fail "POWER_CORNER is $corner, not TT, SS or FF"
}
set out [setting POWER_OUT]
set unannotated_limit [expr {[info exists ::env(POWER_UNANNOTATED_LIMIT)] ? $::env(POWER_UNANNOTATED_LIMIT) : 0.1}]
if {![string is double -strict $unannotated_limit]} {
  fail "POWER_UNANNOTATED_LIMIT '$unannotated_limit' is not a number"
}
file mkdir $out

# Collect the corner's files
set database [readable [setting POWER_ODB]]
set parasitics [readable [setting POWER_SPEF]]
set activity [readable [setting POWER_ACTIVITY]]
set port_constraints [readable [setting POWER_PORTS]]
set limits [readable [setting POWER_LIMITS]]
set library_dir [setting POWER_LIB_DIR]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries [readable $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
    [readable $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
    [readable $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
    [readable $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
    [readable $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
}
foreach library [setting POWER_MACRO_LIBS] {
  lappend libraries [readable $library]
}

# Read the macro power stated in the sign-off limits
# Sign-off adds these figures to Liberty's power of each macro, so they are carried beside it.
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp {\n\[power\]\n(?:[^\[\n][^\n]*\n)*?macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
  fail "$limits states no macro_mw in its power section"
}
set stated_power {}
foreach entry [split $entries ,] {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $entry -> master value]} {
    fail "unparsed macro_mw entry '$entry' in $limits"
  }
  dict set stated_power $master $value
}

# Read the layout at the corner
# The RVT cells have no LEF in this layout and serve only as the port driver, so their warning is dropped.
puts "power_split: reading [llength $libraries] $corner libraries"
suppress_message STA 1212
suppress_message ORD 2056
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
puts "power_split: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
puts "power_split: reading $parasitics"
set handle [open $parasitics]
set divider ""
for {set number 0} {$number < 50 && [gets $handle line] >= 0} {incr number} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
if {$divider eq ""} {
  fail "$parasitics has no *DIVIDER line in its header"
}
sta::set_path_divider $divider
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read $parasitics: $message"
}
sta::set_path_divider /

# Apply the port loads and the workload activity
# The activity file keeps its table in namespace so, which must exist before it is sourced.
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[catch {source $port_constraints} message]} {
  fail "cannot apply $port_constraints: $message"
}
puts "power_split: reading $activity"
namespace eval ::so {}
if {[catch {source $activity} message]} {
  fail "cannot source $activity: $message"
}

# Count the pins without annotated activity
# Sign-off annotates every pin of the release layout from the workload run, so any share above
# POWER_UNANNOTATED_LIMIT percent (0.1 by default) fails. Such pins get propagated activity.
set leaves [sta::network_leaf_instances]
set pins 0
set unannotated 0
set unannotated_file $out/unannotated.txt
set handle [open $unannotated_file w]
foreach inst $leaves {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      puts $handle [get_full_name $pin]
    }
  }
}
close $handle
if {$pins == 0} {
  fail "$database has no pin with a net on a cell with Liberty"
}
set unannotated_share [expr {100.0 * $unannotated / $pins}]
puts [format "power_split: %d of %d pins without annotated activity (%.2f%%), listed in %s" \
  $unannotated $pins $unannotated_share $unannotated_file]
if {$unannotated == $pins} {
  fail "the activity file $activity annotates none of the $pins pins"
}
if {$unannotated_share > $unannotated_limit} {
  fail [format "%d of %d pins (%.2f%%) have no annotated activity from %s, above the limit of %s%%" \
    $unannotated $pins $unannotated_share $activity $unannotated_limit]
}

# Attribute the cells to units
source [file dirname [info script]]/unit_attribution.tcl
namespace upvar unit_attribution names unit_names label unit_label owner owner reason reason kind kind
if {[catch {unit_attribution::sort_cells $block $database} counts]} {
  fail $counts
}
unit_attribution::link_nets $block
unit_attribution::vote

# Take the clock tree out of the units
# The vote sees no clock pins, so it leaves most tree buffers without a unit, and any that it
# gave to a unit are moved as well.
set clock_tree [unit_attribution::clock_tree]
set voted_tree 0
foreach id $clock_tree {
  if {[info exists owner($id)]} {
    incr voted_tree
  }
  set owner($id) clock_tree
}
set unit_label(clock_tree) "Clock tree"
set unit_label(unattributed) "Unattributed"
puts "power_split: [llength $clock_tree] clock tree cells ($voted_tree of them attributed to a unit by the vote)"

# Sum the power of every instance
puts "power_split: summing the power of [llength $leaves] instances"
set scene [sta::cmd_scene]
set sums {}
set unknown {}
set missing {}
set no_anchor 0
set tied 0
foreach inst $leaves {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set id [$db_inst getId]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set flavor physical
    if {$type eq "CORE_WELLTAP"} {
      set unit tap
    } elseif {[string match DECAP* $master_name]} {
      set unit decap
    } elseif {[string match FILL* $master_name]} {
      set unit filler
    } else {
      set unit [string tolower $type]
    }
  } else {
    if {[$master isBlock]} {
      set flavor macro
    } else {
      switch -regexp -- $master_name {
        {_ASAP7_75t_SL$} { set flavor SLVT }
        {_ASAP7_75t_L$} { set flavor LVT }
        {_ASAP7_75t_R$} { set flavor RVT }
        default {
          lappend unknown $master_name
          continue
        }
      }
    }
    if {[info exists owner($id)]} {
      set unit $owner($id)
    } else {
      set unit unattributed
      if {$reason($id) eq "no_anchor"} {
        incr no_anchor
      } else {
        incr tied
      }
    }
  }
  set key [list $flavor $unit]
  if {![dict exists $sums $key]} {
    dict set sums $key $empty_sums
  }
  set row [dict get $sums $key]
  dict incr row cells
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr row no_liberty
    if {$flavor ne "physical"} {
      lappend missing $master_name
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict set row internal [expr {[dict get $row internal] + 1000.0 * $internal}]
  dict set row switching [expr {[dict get $row switching] + 1000.0 * $switching}]
  dict set row leakage [expr {[dict get $row leakage] + 1000.0 * $leakage}]
  dict set row total [expr {[dict get $row total] + 1000.0 * $total}]
  if {$flavor eq "macro"} {
    if {[dict exists $stated_power $master_name]} {
      dict set row stated [expr {[dict get $row stated] + [dict get $stated_power $master_name]}]
    } else {
      puts "power_split: $limits states no power for macro $master_name"
    }
  }
  dict set sums $key $row
}
if {[llength $unknown] > 0} {
  fail "no flavor for [llength $unknown] cells, such as [lrange [lsort -unique $unknown] 0 9]"
}
if {[llength $missing] > 0} {
  fail "no Liberty at $corner for [llength $missing] cells, such as [lrange [lsort -unique $missing] 0 9]"
}

# Order the rows and total them
set unit_order [concat $unit_names clock_tree unattributed]
set rows {}
foreach flavor [concat $flavors macro] {
  foreach unit $unit_order {
    if {[dict exists $sums [list $flavor $unit]]} {
      lappend rows [list $flavor $unit]
    }
  }
}
foreach unit {tap decap filler core_antennacell} {
  if {[dict exists $sums [list physical $unit]]} {
    lappend rows [list physical $unit]
  }
}
foreach key [dict keys $sums] {
  if {$key ni $rows} {
    lappend rows $key
  }
}
foreach group [concat $flavors macro physical cells block] {
  set group_sums($group) $empty_sums
}
foreach unit $unit_order {
  set unit_sums($unit) $empty_sums
  foreach flavor $flavors {
    set unit_leakage($unit,$flavor) 0.0
  }
}
foreach key $rows {
  lassign $key flavor unit
  set row [dict get $sums $key]
  set group_sums($flavor) [add_sums $group_sums($flavor) $row]
  set group_sums(block) [add_sums $group_sums(block) $row]
  if {$flavor in $flavors} {
    set group_sums(cells) [add_sums $group_sums(cells) $row]
    set unit_sums($unit) [add_sums $unit_sums($unit) $row]
    set unit_leakage($unit,$flavor) [dict get $row leakage]
  }
}

# Write the rows
set table_file $out/power_split.tsv
set handle [open $table_file w]
puts $handle "# Written by scripts/power_split.tcl from $database at $corner with $activity: $pins pins, $unannotated without annotated activity, power in mW"
puts $handle [join $columns \t]
foreach key $rows {
  lassign $key flavor unit
  set row [dict get $sums $key]
  puts $handle [join [list $corner $flavor $unit [dict get $row cells] \
    [format %.9g [dict get $row internal]] [format %.9g [dict get $row switching]] \
    [format %.9g [dict get $row leakage]] [format %.9g [dict get $row total]] \
    [format %.9g [dict get $row stated]] [dict get $row no_liberty]] \t]
}
close $handle

# Write the text table
# Only TT carries the workload's dynamic power. SS and FF are read for leakage.
set full [expr {$corner eq "TT"}]
set cell_leakage [dict get $group_sums(cells) leakage]
set block_leakage [dict get $group_sums(block) leakage]
set text "Power split of $database at $corner\n"
append text "Activity from $activity: $pins pins, $unannotated without annotated activity\n"
if {$full} {
  append text "Leakage in uW with its share of the standard cells and of the block, power in mW\n\n"
  set line_format "%-22s %7s %10s %10s %10s %10s %9s %9s"
  append text [format $line_format Flavor Cells Leakage Internal Switching Total "Of cells" "Of block"]\n
} else {
  append text "Leakage in uW with its share of the standard cells and of the block\n\n"
  set line_format "%-22s %7s %10s %9s %9s"
  append text [format $line_format Flavor Cells Leakage "Of cells" "Of block"]\n
}
foreach {group text_label} [list SLVT SLVT LVT LVT RVT RVT cells "Standard cells" macro Macros block Block] {
  set row $group_sums($group)
  set leakage [dict get $row leakage]
  set values [list $text_label [dict get $row cells] [microwatts $leakage]]
  if {$full} {
    lappend values [format %.3f [dict get $row internal]] [format %.3f [dict get $row switching]] \
      [format %.3f [dict get $row total]]
  }
  lappend values [expr {$group in {macro block} ? "-" : [share $leakage $cell_leakage]}] [share $leakage $block_leakage]
  append text [format $line_format {*}$values]\n
}
set physical $group_sums(physical)
if {[dict get $physical no_liberty] == [dict get $physical cells]} {
  append text "Physical only: [dict get $physical cells] cells (taps, decaps, fillers), none with Liberty, so no leakage is modelled\n"
} else {
  append text [format "Physical only: %d cells (taps, decaps, fillers), %d of them without Liberty, %s uW leakage\n" \
    [dict get $physical cells] [dict get $physical no_liberty] [microwatts [dict get $physical leakage]]]
}
if {$full} {
  set stated [dict get $group_sums(block) stated]
  append text [format "Macro power stated in %s: %.3f mW, total with it %.3f mW (sign-off's count)\n" \
    [file tail $limits] $stated [expr {[dict get $group_sums(block) total] + $stated}]]
}

append text "\nStandard cells by unit, leakage in uW by flavor and in all, power in mW\n"
if {$full} {
  set line_format "%-22s %7s %9s %9s %9s %9s %10s %10s %10s %9s"
  append text [format $line_format Unit Cells SLVT LVT RVT Leakage Internal Switching Total "Of cells"]\n
} else {
  set line_format "%-22s %7s %9s %9s %9s %9s %9s"
  append text [format $line_format Unit Cells SLVT LVT RVT Leakage "Of cells"]\n
}
foreach unit $unit_order {
  set row $unit_sums($unit)
  if {[dict get $row cells] == 0} {
    continue
  }
  set values [list $unit_label($unit) [dict get $row cells]]
  foreach flavor $flavors {
    lappend values [microwatts $unit_leakage($unit,$flavor)]
  }
  lappend values [microwatts [dict get $row leakage]]
  if {$full} {
    lappend values [format %.3f [dict get $row internal]] [format %.3f [dict get $row switching]] \
      [format %.3f [dict get $row total]]
  }
  lappend values [share [dict get $row leakage] $cell_leakage]
  append text [format $line_format {*}$values]\n
}
append text "Clock tree: buffers from the clock ports to the clock pins of registers, clock gates and macros.\n"
append text "Unattributed: $no_anchor cells with no register within two levels, $tied with a tied vote.\n"

append text "\nMacros by unit, leakage in uW, power in mW from Liberty and as stated in the sign-off limits\n"
set line_format "%-22s %7s %10s %10s %10s %10s %10s"
append text [format $line_format Unit Macros Leakage Internal Switching Total Stated]\n
foreach unit $unit_order {
  if {![dict exists $sums [list macro $unit]]} {
    continue
  }
  set row [dict get $sums [list macro $unit]]
  append text [format $line_format $unit_label($unit) [dict get $row cells] [microwatts [dict get $row leakage]] \
    [format %.3f [dict get $row internal]] [format %.3f [dict get $row switching]] \
    [format %.3f [dict get $row total]] [format %.3f [dict get $row stated]]]\n
}
set text_file $out/power_split.txt
set handle [open $text_file w]
puts -nonewline $handle $text
close $handle
puts $text
puts "power_split: wrote $table_file and $text_file at $corner in [expr {[clock seconds] - $started}] s"
