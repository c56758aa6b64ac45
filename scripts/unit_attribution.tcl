# Unit attribution of placed cells

namespace eval unit_attribution {

  # Units by instance path
  # A key is the path without bus indices, cut after the unit's own level. The searcher top and
  # fngr_top keep their own registers, so their keys are the bare u_core and u_fingers.
  variable table {
    west_input     "West input register"  {u_west_in}
    capture        "Capture"              {u_core.u_capture u_core.u_capture_gate}
    sample_buffer  "Sample buffer"        {u_core.u_sample_buffer}
    window         "Window"               {u_core.u_window u_core.u_window_gate}
    lanes          "Lanes"                {u_core.g_lane u_core.u_lane_gate}
    accumulate     "Accumulate"           {u_core.u_accumulate_0 u_core.u_accumulate_1 u_core.u_accumulate_2 u_core.u_accumulate_3}
    register_file  "Register file"        {u_core.u_bank_0 u_core.u_bank_1 u_core.u_bank_2 u_core.u_bank_3 u_core.g_file_gate}
    sequencer      "Sequencer"            {u_core.u_sequencer u_start_check}
    peak_sorter    "Peak sorter"          {u_core.u_peak_sorter}
    result_buffer  "Result buffer"        {u_core.u_result_buffer}
    searcher_top   "Searcher top"         {u_core}
    fingers        "Fingers"              {u_fingers.g_finger}
    combiner       "Combiner"             {u_fingers.u_combiner u_fingers}
    ahb_slave      "AHB slave"            {u_ahb}
    bridge         "Bridge"               {u_bridge_fabric u_bridge_core u_request_sync u_acknowledge_sync}
    core_registers "Core registers"       {u_core_regs}
    fabric_status  "Fabric status"        {u_fabric_status u_status_sync u_core_reset_status_sync}
    resets         "Reset synchronizers"  {u_core_reset_sync u_fabric_reset_sync fabric_rst_n_q}
  }
  variable names {}
  variable label
  variable unit_of_key
  variable named

  # Cells by database id
  variable inst_of
  variable kind
  variable owner
  variable logic {}
  variable reason
  variable net_drivers
  variable net_loads
  variable in_nets
  variable out_nets
}

# Index the units by key
# The loop runs in a proc, because at namespace level its variables would land in the caller's globals.
proc unit_attribution::index_units {} {
  variable table
  variable names
  variable label
  variable unit_of_key
  variable named
  foreach {unit text keys} $table {
    lappend names $unit
    set named($unit) 0
    set label($unit) $text
    foreach key $keys {
      set unit_of_key($key) $unit
    }
  }
}
unit_attribution::index_units

proc unit_attribution::unit_of {name} {
  variable unit_of_key
  # A module kept whole in synthesis adds a hierarchy level, written with a slash.
  set path [regsub -all {\[[^]]*\]} [string map {\\ {} / .} $name] {}]
  set parts [split $path .]
  foreach depth {2 1} {
    if {[llength $parts] > $depth} {
      set key [join [lrange $parts 0 [expr {$depth - 1}]] .]
      if {[info exists unit_of_key($key)]} {
        return $unit_of_key($key)
      }
    }
  }
  set key [regsub {\$.*} $path {}]
  if {[info exists unit_of_key($key)]} {
    return $unit_of_key($key)
  }
  return ""
}

# Sort the instances
# Flops, clock gates and macros carry their unit in their names and anchor the attribution.
# Physical-only cells (taps, end caps, fillers) belong to no unit and are left out. A problem
# is raised as an error whose message the caller reports.
proc unit_attribution::sort_cells {block database} {
  variable inst_of
  variable kind
  variable owner
  variable logic
  variable named
  variable names
  variable label
  set anchors 0
  set physical 0
  set unplaced 0
  set nameless 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set master [$inst getMaster]
    set type [$master getType]
    set name [$inst getName]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      incr physical
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
    set inst_of($id) $inst
    set master_name [$master getName]
    if {[$master isBlock]} {
      set kind($id) macro
    } elseif {[string match ICG* $master_name]} {
      set kind($id) gate
    } elseif {[$master isSequential] || [string match *DFF* $master_name] || [string match SDF* $master_name]} {
      set kind($id) register
    } else {
      set kind($id) logic
      lappend logic $id
      continue
    }

    # Treat a register with a netlist name like logic
    # Synthesis leaves a few registers without their RTL name (eight in run route-24), so they
    # carry no unit and are attributed by their neighbours.
    if {[regexp {^_[0-9]+_$} $name]} {
      lappend logic $id
      incr nameless
      continue
    }
    set unit [unit_of $name]
    if {$unit eq ""} {
      error "$kind($id) $name belongs to no unit"
    }
    set owner($id) $unit
    incr anchors
    incr named($unit)
  }
  if {$unplaced > 0} {
    error "$unplaced cells of $database are not placed"
  }
  foreach unit $names {
    if {$named($unit) == 0} {
      error "unit $unit ($label($unit)) has no named register, clock gate or macro in $database"
    }
  }
  return [dict create anchors $anchors logic [llength $logic] nameless $nameless physical $physical]
}

# Collect drivers and loads of every signal net
# Clock pins are skipped, so the clock nets join no cells.
proc unit_attribution::link_nets {block} {
  variable kind
  variable net_drivers
  variable net_loads
  variable in_nets
  variable out_nets
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_id [$net getId]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set id [[$iterm getInst] getId]
      if {![info exists kind($id)]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers $id
        lappend out_nets($id) $net_id
      } elseif {[$iterm isInputSignal]} {
        lappend loads $id
        lappend in_nets($id) $net_id
      }
    }
    set net_drivers($net_id) $drivers
    set net_loads($net_id) $loads
  }
}

proc unit_attribution::fanin {id} {
  variable in_nets
  variable net_drivers
  set found {}
  if {[info exists in_nets($id)]} {
    foreach net_id $in_nets($id) {
      lappend found {*}$net_drivers($net_id)
    }
  }
  return $found
}

proc unit_attribution::fanout {id} {
  variable out_nets
  variable net_loads
  set found {}
  if {[info exists out_nets($id)]} {
    foreach net_id $out_nets($id) {
      lappend found {*}$net_loads($net_id)
    }
  }
  return $found
}

# Attribute each logic cell to the unit owning most registers within two levels
# The search stops at registers, clock gates and macros. A tie goes to the unit with more of
# them at the first level, and a tie there too leaves the cell unattributed. Cells are taken in
# database order and a cell attributed earlier counts as an anchor for the later ones.
proc unit_attribution::vote {} {
  variable owner
  variable logic
  variable reason
  set no_anchor 0
  set tied 0
  foreach id $logic {
    set near {}
    set far {}
    foreach {direction first} [list fanin [fanin $id] fanout [fanout $id]] {
      foreach neighbour $first {
        if {[info exists owner($neighbour)]} {
          dict set near $neighbour 1
        } else {
          foreach second [$direction $neighbour] {
            if {[info exists owner($second)]} {
              dict set far $second 1
            }
          }
        }
      }
    }
    set votes {}
    set first_votes {}
    foreach anchor [dict keys [dict merge $far $near]] {
      dict incr votes $owner($anchor)
    }
    foreach anchor [dict keys $near] {
      dict incr first_votes $owner($anchor)
    }
    if {[dict size $votes] == 0} {
      incr no_anchor
      set reason($id) no_anchor
      continue
    }
    set ranked {}
    dict for {unit count} $votes {
      set first_count [expr {[dict exists $first_votes $unit] ? [dict get $first_votes $unit] : 0}]
      lappend ranked [list $unit $count $first_count]
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranked]]
    set best [lindex $ranked 0]
    if {[llength $ranked] > 1} {
      set next [lindex $ranked 1]
      if {[lindex $best 1] == [lindex $next 1] && [lindex $best 2] == [lindex $next 2]} {
        incr tied
        set reason($id) tied
        continue
      }
    }
    set owner($id) [lindex $best 0]
  }
  return [dict create no_anchor $no_anchor tied $tied]
}

# Find the clock tree
# Walk back from the clock pins of registers, clock gates and macros through every other cell
# until a port, a register or a clock gate drives the net. The cells passed are the tree.
proc unit_attribution::clock_tree {} {
  variable inst_of
  variable kind
  set nets {}
  foreach id [lsort -integer [array names kind]] {
    if {$kind($id) eq "logic"} {
      continue
    }
    foreach iterm [$inst_of($id) getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set tree {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set id [[$iterm getInst] getId]
      if {![$iterm isOutputSignal] || ![info exists kind($id)] || $kind($id) ne "logic" || [dict exists $tree $id]} {
        continue
      }
      dict set tree $id 1
      foreach input [$inst_of($id) getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $tree]
}
