# Timing session of the routed layout

# The caller defines fail and readable, and its messages carry its own name.
set timing_session_project [file dirname [file dirname [file normalize [info script]]]]

# List the libraries of a corner
# The libraries are those of sign-off, with its patched copies of the sequential cells, which keep
# the library folder's full path below the patched folder.
proc timing_libraries {corner library_dir patched_dir} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries [readable $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
      [readable $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
      [readable $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
      [readable $patched_dir$library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
      [readable $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  }
  lappend libraries [readable $library_dir/fakeram_256x64.lib] [readable $library_dir/fakeram7_64x28.lib]
  return $libraries
}

# Read the layout at one corner and constrain one mode
proc open_timing_session {label mode corner database parasitics libraries} {
  set constraints [readable $::timing_session_project/flow/mangrove_srch.sdc]

  # Read the layout at the corner
  # The RVT cells have no LEF in this layout and serve only as the port driver, so their warning is
  # dropped.
  puts "$label: reading [llength $libraries] $corner libraries"
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach library $libraries {
    read_liberty $library
  }
  puts "$label: reading $database"
  read_db $database
  puts "$label: reading $parasitics"
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }

  # Constrain the mode
  # The constraints measure the mean clock arrival on the built tree, so the parasitics go in first.
  # They are read again afterwards, because the timer keeps the nets' reduced models from that
  # measurement and would otherwise miss the port loads set later.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source $constraints]} message]} {
    fail "cannot apply $constraints: $message"
  }
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Check for unclocked registers and unconstrained endpoints
proc check_timing_setup {label corner report} {
  set clean [check_setup -verbose > $report]
  if {!$clean} {
    set handle [open $report]
    set problems {}
    foreach line [split [read $handle] \n] {
      if {[regexp {^(?:Warning: )?(\S.*?)\.?$} $line -> problem]} {
        lappend problems $problem
      }
    }
    close $handle
    fail "check_setup at $corner: [join $problems { and }] (see $report)"
  }
  puts "$label: check_setup at $corner is clean"
}
