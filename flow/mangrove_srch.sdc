# Mangrove-SRCH constraints

# Select the mode
# Sign-off reads this file once per mode with SIGNOFF_MODE set to func or shift. The implementation
# flow reads it without and gets the functional clocks with scan_en left free. Mode capture is the
# scan capture cycle, which the capture timing check reads and sign-off does not.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift capture flow}} {
  error "mangrove_srch.sdc: unknown mode $sdc_mode"
}

# Read the functional core period
# Each grade gives its core period in ps (888 for 1.125 GHz, 833 for 1.2 GHz). The port budgets
# that count from the period and the crossing and reset bounds follow it in every mode.
if {![info exists ::env(MANGROVE_CORE_PERIOD)] || ![string is double -strict $::env(MANGROVE_CORE_PERIOD)]} {
  error "mangrove_srch.sdc: MANGROVE_CORE_PERIOD must give the functional core period in ps"
}
set functional_core_period $::env(MANGROVE_CORE_PERIOD)

# The tester runs both clocks at 100 MHz in scan shift and capture.
# CAPTURE_TEST_PERIOD replaces the capture period only in the test that must see the check fail.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
  set port_share 0.40
} elseif {$sdc_mode eq "capture"} {
  if {[info exists ::env(CAPTURE_TEST_PERIOD)]} {
    set core_period $::env(CAPTURE_TEST_PERIOD)
  } else {
    set core_period 10000
  }
  set fabric_period $core_period
  set port_share 0.40
} else {
  set core_period $functional_core_period
  set fabric_period 2500
  set port_share 0.50
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros, which have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Hold the test controls
# Functional mode runs with scan and test mode off, scan shift with both on. The flow holds only
# test_mode off, because it merely forces the synchronized resets inactive, and leaves scan_en
# free so that the shift paths are repaired with the functional ones.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$sdc_mode eq "capture"} {
  # In the capture cycle test_mode still holds the synchronized resets inactive, while scan_en is
  # low, so every flop loads its functional input and every clock gate follows its own enable.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Set port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Load the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core clock: west samples
set west_inputs [get_ports {west_valid west_data[*]}]
if {$sdc_mode in {shift capture}} {
  set_input_delay {*}$core_outside -max [expr {$port_share * $core_period}] $west_inputs
} else {
  set_input_delay {*}$core_outside -max 355 $west_inputs
}
set_input_delay {*}$core_outside -min 0 $west_inputs

# Core clock: east symbols and indicators
set east_outputs [get_ports {east_sym_valid east_sym[*] east_ind_valid east_ind}]
if {$sdc_mode in {shift capture}} {
  set_output_delay {*}$core_outside -max [expr {$port_share * $core_period}] $east_outputs
} else {
  set_output_delay {*}$core_outside -max 400 $east_outputs
}
set_output_delay {*}$core_outside -min 0 $east_outputs

# Core clock: test controls and the core chains
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$port_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$port_share * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# Core clock: reset
set_input_delay {*}$core_outside -max [expr {$port_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# The core reset is asynchronous at the port and enters a two-stage synchronizer, so its path is
# bounded to one core period with no clock latency and its hold check is cut.
# In scan shift and capture test_mode holds the synchronized reset inactive, and the pin is timed as
# an ordinary input of the 10 ns tester clock, because its 4 ns budget leaves nothing of the functional
# bound. The flow keeps the hold check, so that its repair also covers those modes.
if {$sdc_mode ni {shift capture}} {
  set_max_delay $functional_core_period -ignore_clock_latency -from [get_ports core_rst_n]
}
if {$sdc_mode eq "func"} {
  set_false_path -hold -from [get_ports core_rst_n]
}

# Fabric clock: AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
if {$sdc_mode in {shift capture}} {
  set_input_delay {*}$fabric_outside -max [expr {$port_share * $fabric_period}] $ahb_inputs
  set_output_delay {*}$fabric_outside -max [expr {$port_share * $fabric_period}] $ahb_outputs
} else {
  set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
  set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
}
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Fabric clock: bus reset and the fabric chain
set fabric_test_inputs [get_ports {fabric_rst_n scan_in[7]}]
set_input_delay {*}$fabric_outside -max [expr {$port_share * $fabric_period}] $fabric_test_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_test_inputs
set_output_delay {*}$fabric_outside -max [expr {$port_share * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between the clocks
# The bounds are the same in every mode, since test_mode and scan_en change neither the synchronizers
# nor the handshake. In scan capture the cut hold checks are safe only while each capture cycle pulses
# one clock, so the pattern generator must not capture both domains in the same cycle.
# Every path from core_clk to fabric_clk ends in a two-stage synchronizer or on a bridge register that
# the four-phase handshake holds stable, so it is bounded to the core period and its hold check is cut.
set_max_delay $functional_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Paths from fabric_clk to core_clk end in a synchronizer, or read the held address, data and write
# registers only after the synchronized request rose, so they get the same bound and no hold check.
set_max_delay $functional_core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
