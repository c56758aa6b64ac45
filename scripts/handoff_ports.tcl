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

# Setup (max) or hold (min) slack of a port, in ps: the worst path that starts or ends there;
# "none" where no path is constrained or case analysis holds the port
proc port_slack {port side} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    return none
  }
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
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

# One line per port, "group port setup hold", as the summary reads it, and the worst of each group
proc write_port_slack {file} {
  set target [open $file w]
  foreach {group spec} $::port_groups {
    lassign $spec direction patterns
    set worst [dict create max none min none]
    foreach port [get_ports $patterns] {
      set values {}
      foreach side {max min} {
        set slack [port_slack $port $side]
        lappend values $slack
        if {$slack ne "none" && ([dict get $worst $side] eq "none" || $slack < [dict get $worst $side])} {
          dict set worst $side $slack
        }
      }
      puts $target [list $group [get_full_name $port] {*}$values]
    }
    lassign [list [dict get $worst max] [dict get $worst min]] setup hold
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
