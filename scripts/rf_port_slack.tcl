# Register file port slack at the slow corner

# Run it through the flow (make run RUN_SCRIPT=scripts/rf_port_slack.tcl). RF_STAGE names the
# database and its constraints, 3_3_place_gp by default, and RF_ODB another database in the results
# folder with the same constraints.
#
# Bit b of lane l's write port runs from the write registers of u_core.u_accumulate_<l> into the
# entry registers u_core.u_bank_<l>.entry[46*row + b], and bit b of its read port from those entry
# registers into the accumulate stage. The port nets themselves are not searched by name, because
# global placement removes the buffers that synthesis put on some of them and the nets then carry
# the names of their drivers.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(RF_STAGE)] ? $::env(RF_STAGE) : "3_3_place_gp"}]
set constraints [expr {[string match 3_* $stage] || [string match 2_* $stage] ? "2_floorplan.sdc" : "${stage}.sdc"}]
if {$stage eq "6_final"} {
  set constraints 6_1_fill.sdc
}
set database [expr {[info exists ::env(RF_ODB)] ? $::env(RF_ODB) : "${stage}.odb"}]
puts "rf_port_slack: $database with $constraints"
load_design $database $constraints
if {[string match 3_* $stage] || [string match 2_* $stage]} {
  estimate_parasitics -placement
} elseif {[file exists $::env(RESULTS_DIR)/${stage}.spef]} {
  read_spef $::env(RESULTS_DIR)/${stage}.spef
} else {
  estimate_parasitics -global_routing
}

# Sort the entry registers by lane and bit, and the accumulate registers by lane
# Kept modules of the 1.2 GHz grade put a slash after the module name.
set port_width 46
set rows 0
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^u_core\.u_bank_([0-3])\.entry\[([0-9]+)\]} $name -> lane index]} {
    lappend entry_cells($lane,[expr {$index % $port_width}]) $register
    set rows [expr {max($rows, $index / $port_width + 1)}]
  } elseif {[regexp {^u_core\.u_bank_([0-3])\.rd_row} $name -> lane]} {
    lappend row_cells($lane) $register
  } elseif {[regexp {^u_core\.u_accumulate_([0-3])[./]} $name -> lane]} {
    lappend stage_cells($lane) $register
  }
}
puts "rf_port_slack: $rows entry rows of $port_width bits in each bank"

set scene slow
set bits_wanted [expr {8 * $port_width}]
set bits_timed 0
set failures 0
set worst_overall ""
set worst_port ""

# Time every bit of every port
puts [format "%-14s %5s %10s  %-9s %s" port bits "slack/ps" "worst bit" "worst path"]
foreach direction {wr rd} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set port "rf_${direction}_data_$lane"
    if {![info exists stage_cells($lane)]} {
      puts "rf_port_slack: FAIL $port: no registers in u_core.u_accumulate_$lane"
      incr failures
      continue
    }
    set stage_pins [get_pins -of_objects $stage_cells($lane) -filter "name == D"]
    set port_worst ""
    set port_bit ""
    set port_path ""
    set timed 0
    set missing {}
    for {set bit 0} {$bit < $port_width} {incr bit} {
      if {![info exists entry_cells($lane,$bit)]} {
        lappend missing "$bit (no entry registers)"
        continue
      }
      if {[llength $entry_cells($lane,$bit)] != $rows} {
        lappend missing "$bit ([llength $entry_cells($lane,$bit)] of $rows entry registers)"
        continue
      }
      if {$direction eq "wr"} {
        set entry_pins [get_pins -of_objects $entry_cells($lane,$bit) -filter "name == D"]
        set paths [find_timing_paths -from $stage_cells($lane) -to $entry_pins -path_delay max -scenes $scene \
          -sort_by_slack -group_path_count 1]
      } else {
        set paths [find_timing_paths -from $entry_cells($lane,$bit) -to $stage_pins -path_delay max -scenes $scene \
          -sort_by_slack -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        lappend missing "$bit (no timed path)"
        continue
      }
      set path [lindex $paths 0]
      set slack [sta::time_sta_ui [$path slack]]
      incr timed
      incr bits_timed
      if {$port_worst eq "" || $slack < $port_worst} {
        set port_worst $slack
        set port_bit $bit
        set port_path "[get_full_name [[[$path path] start_path] pin]] -> [get_full_name [$path pin]]"
      }
    }
    if {$timed == 0} {
      puts [format "%-14s %5d %10s  %-9s %s" $port 0 unconstrained - -]
      puts "rf_port_slack: FAIL $port: no timed path"
      incr failures
      continue
    }
    puts [format "%-14s %5d %10.1f  %-9s %s" $port $timed $port_worst "\[$port_bit\]" $port_path]
    if {[llength $missing] > 0} {
      puts "rf_port_slack: FAIL $port: [llength $missing] of $port_width bits not timed: [join $missing {, }]"
      incr failures
    }
    if {$worst_overall eq "" || $port_worst < $worst_overall} {
      set worst_overall $port_worst
      set worst_port $port
    }
  }
}

# Time the read row selects
# The row register of each bank selects the entry that the read port carries. Its path through the
# read multiplexer into the accumulate stage is reported beside the ports.
for {set lane 0} {$lane < 4} {incr lane} {
  set select "rf_rd_data_$lane row select"
  if {![info exists row_cells($lane)] || ![info exists stage_cells($lane)]} {
    puts "rf_port_slack: FAIL $select: no row register in u_core.u_bank_$lane"
    incr failures
    continue
  }
  set paths [find_timing_paths -from $row_cells($lane) \
    -to [get_pins -of_objects $stage_cells($lane) -filter "name == D"] -path_delay max -scenes $scene \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "rf_port_slack: FAIL $select: no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-24s %10.1f  %s -> %s" $select [sta::time_sta_ui [$path slack]] \
    [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
}

# Judge the run
if {$failures > 0 || $worst_overall eq ""} {
  puts "rf_port_slack: FAIL: $failures ports short of timed bits, $bits_timed of $bits_wanted bits timed"
  exit 1
}
puts [format "rf_port_slack: worst register file port slack at %s is %.1f ps (%s), %d of %d bits timed" \
  $scene $worst_overall $worst_port $bits_timed $bits_wanted]
