# Port groups of mangrove_srch

# Sourced by the hand-off checks, in OpenROAD on the block and in OpenSTA on the wrapper, whose
# ports carry the block's names.
set port_groups {
  west_in       {in  {west_valid west_data[*]}}
  east_out      {out {east_sym_valid east_sym[*] east_ind_valid east_ind}}
  ahb_in        {in  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}}
  ahb_out       {out {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}}
  core_rst_n    {in  {core_rst_n}}
  fabric_rst_n  {in  {fabric_rst_n}}
  test_in       {in  {test_mode scan_en}}
  scan_in       {in  {scan_in[*]}}
  scan_out      {out {scan_out[*]}}
}

# Worst slack of the paths that start (in) or end (out) at a group's ports, in ps; "none" when no
# path is constrained
proc port_group_slack {direction patterns delay} {
  set ports [get_ports $patterns]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set worst none
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line per group, as the summary reads it
proc write_port_slack {file} {
  set target [open $file w]
  foreach {group spec} $::port_groups {
    lassign $spec direction patterns
    set setup [port_group_slack $direction $patterns max]
    set hold [port_group_slack $direction $patterns min]
    puts $target [list $group $setup $hold]
    puts [format "handoff-check: %-13s setup %9s  hold %9s" $group \
      [expr {$setup eq "none" ? "none" : [format %.1f $setup]}] [expr {$hold eq "none" ? "none" : [format %.1f $hold]}]]
  }
  close $target
}

# Read a hand-off SDC as text
# Returns a dict with the lines that name a path or a variable (problems), the ports with -min and
# -max delays (input_delays, output_delays) and the reference pins. Pin and port names are braced
# and may hold $ or /, so braced words are taken out before the search.
proc scan_constraints {sdc} {
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set result [dict create problems {} input_delays {} output_delays {} references {}]
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" $line]} {
      if {[regexp {(^|\s)/[A-Za-z]} $line]} {
        dict lappend result problems "line $number names a path: $line"
      }
      continue
    }
    regsub -all {\{[^\}]*\}} $line {} text
    if {[regexp {\$|/|\msource\M|\menv\M|\mexec\M|\mfile\M} $text]} {
      dict lappend result problems "line $number refers to a path or variable: $line"
    }
    if {[regexp {^set_(input|output)_delay .* -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> direction side port]} {
      dict set result ${direction}_delays $port $side 1
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set result references $pin 1
    }
  }
  return $result
}

# Ports among the given ones, clocks left out, that lack a -min or a -max delay in a scanned SDC
proc missing_port_delays {scan ports clocks} {
  set missing {}
  foreach port $ports {
    if {$port in $clocks} {
      continue
    }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    foreach side {min max} {
      if {![dict exists [dict get $scan ${direction}_delays] $port $side]} {
        lappend missing "$port -$side"
      }
    }
  }
  return $missing
}

# Names of the clocks defined, sorted
proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}
