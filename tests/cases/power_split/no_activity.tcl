# Activity file with an empty table

# Apply the table as sign-off's activity file does, with no entry in it
namespace eval ::so {
  variable activity
  array set activity {}
}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      $setter $object {*}$::so::activity($name)
    }
  }
}
