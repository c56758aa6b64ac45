# Later clock for chosen registers

# The registers named by USEFUL_SKEW_REGISTERS take their clock through USEFUL_SKEW_CELLS, inserted
# in series between their leaf net and their clock pins, one chain for each leaf net. It lends the
# paths into them the delay of the chain and takes it from the paths out of them, so it is used only
# where the paths out have the slack to give (see the speed grade section of the specification).
set skew_cells $::env(USEFUL_SKEW_CELLS)
set skew_flops [get_cells $::env(USEFUL_SKEW_REGISTERS)]
if {[llength $skew_flops] == 0} {
  error "Useful skew: no register matches $::env(USEFUL_SKEW_REGISTERS)"
}

# Group the clock pins by leaf net
set skew_groups [dict create]
foreach flop $skew_flops {
  set pin [get_pins -of_objects $flop -filter "name == CLK"]
  dict lappend skew_groups [get_full_name [get_nets -of_objects $pin]] $pin
}

# Insert each chain beside its registers
estimate_parasitics -placement
set index 0
dict for {net_name pins} $skew_groups {
  set before [get_property [lindex $pins 0] arrival_max_rise]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $pins])}]] \
    [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]]
  set net [get_nets $net_name]
  foreach cell $skew_cells {
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name skew_delay_$index \
      -net_name skew_clock_$index -location $location
    set net [get_nets -of_objects [lindex $pins 0]]
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    incr index
  }
  estimate_parasitics -placement
  puts [format "Useful skew: %d registers on %s clocked %.1f ps later" [llength $pins] $net_name \
    [expr {[get_property [lindex $pins 0] arrival_max_rise] - $before}]]
}
global_connect
