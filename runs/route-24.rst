Run route-24: first full pass to GDS and sign-off
=================================================

This run took the trial-24 placement through detailed placement, the clock tree, timing repair,
global and detailed routing, fill and stream-out (``make flow-gds``, 8 threads, about 65 minutes
from the placed database: detailed route 39 minutes), and then through the whole sign-off
(``signoff run signoff/mangrove_srch.toml``, 8.5 minutes at 12 cores). The verdict is open on
two checks, slack and drc, and ``signoff/pending`` lists them. ``runs/signoff.csv`` holds this
run's figures.

Clock tree
----------

The first tree attempt was stopped after 8 minutes: each SRAM's clock gate sat up to 95 um from its
macro and drove the 25 fF clock pin over that wire, so the SRAM clocks came 250 to 570 ps late.
``flow/pre_cts.tcl`` now moves each gate next to its macro and sizes it to ICGx4, and
``flow/post_cts.tcl`` hangs it on its own leaf buffer fed from the nearest register leaf, so the
macros are on the register tree. The tree step added 6,318 hold buffers, mostly on scan inputs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Mean core_clk arrival at SS, TT, FF
     - 0.299, 0.219, 0.174 ns
   * - Clock skew, clock-pin slew at TT
     - 48 ps, 41 ps (limit 60)
   * - Port register skew, core_clk and fabric_clk at SS
     - 11.9 ps (limit 44.4), 2.5 ps (limit 125)

Routing and layout
------------------

Global route had no overflow (M2 41.9%, M3 31.2%); detailed route ended with no violation after
six iterations, from 17,619 in the first. The layout has 71,905 placed cells in 9,594 um2 and six
macros in 2,985 um2, on a die of 210.06 x 105.03 um at 59.2% utilization, with 292,670 um of wire
and 685,036 vias.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +16.2 ps
     - +21.8 ps
   * - func TT
     - +142.6 ps
     - +14.4 ps
   * - func FF
     - +203.3 ps
     - +5.4 ps
   * - shift SS, TT, FF
     - met
     - -8.3, -2.2, -0.6 ps (core_rst_n only)

Of 29 checks, 26 pass (equivalence to the synthesized netlist and to the RTL, crossings, gate
simulation of all twelve runs on both netlists from random starts, coverage, mutants, structure,
placement, macros, grid, routing, LVS, clocks, electrical, constraints, power and IR drop). Power on
the workload at TT is 39.6 mW, 11.7 mW of it in the six macros. The static drop is 2.94 mV on VDD
and 3.11 mV on VSS (0.44% of 0.70 V; limit 2%), fed at the 57 and 60 M9 pin shapes, so it
leaves out the package. ``doc/ir_drop.png`` is the map (``make ir-map``).

What failed and why:

- slack, hold in shift: the first sign-off read the constraints that bound ``core_rst_n`` by an
  888 ps maximum delay in every mode; with 40% of the 10 ns shift period as input delay, setup in
  shift missed by 3.521 ns. In shift the pin is now an ordinary input of the shift clock, which
  meets setup, but the layout was built with its hold check cut and misses hold by 8.3 ps at SS.
  The flow's constraints now keep that check, so the next layout repairs it.
- drc, M6.W.2 (336 markers) and V7.M7.EN.1 (74 markers), in the 49 of 242 windows that the deck
  checked: the M5-to-M8 supply via stacks of ``flow/pdn.tcl`` take the 1.6 um width of the M8 straps
  on their M6 and M7 pads, and M6 allows 0.64 um. The fix is narrower M8 straps or an M7 strap level,
  and a rebuild from the floorplan.
- The first sign-off also failed the gate simulation of the final netlist in every run that uses
  the west port (positions one chip off, symbol latency 9). The bench wrote the ports from a class
  method, after which Verilator does not evaluate the input buffers and reset gates that the netlist
  has on those ports; the bench now copies the values onto the ports from a module process, and the
  second sign-off passed the gate simulation, power and IR drop.

Worst setup slack of each register-file port on the routed database at SS (``RF_STAGE=6_final make
rf-slack``, with the flow's SPEF)::

    rf_rd_data_0    46   316.4  u_core.u_accumulate_0.entry_q[17]$_DFF_P_/D
    rf_rd_data_1    46   359.2  u_core.u_accumulate_1.entry_q[30]$_DFF_P_/D
    rf_rd_data_2    46   321.0  u_core.u_accumulate_2.entry_q[8]$_DFF_P_/D
    rf_rd_data_3    46   342.6  u_core.u_accumulate_3.entry_q[4]$_DFF_P_/D
    rf_wr_data_0    45    78.1  u_core.u_peak_sorter.take_ahead[0][0]$_DFF_P_/D
    rf_wr_data_1    46   117.3  u_core.u_peak_sorter.take_ahead[0][4]$_DFF_P_/D
    rf_wr_data_2    46   164.6  u_core.u_peak_sorter.take_ahead[0][4]$_DFF_P_/D
    rf_wr_data_3    46   159.7  u_core.u_peak_sorter.take_ahead[0][0]$_DFF_P_/D

The project's own checks on the routed database (``make own-checks DB_STAGE=6_final``) passed: all
eight chains of the routed netlist shift their pattern through every stage in order (80 s), the
four-state run shows no unknown control output, and SLVT cells are 5.5% of 71,905.

Not done: the DRC deck ran on 49 of 242 windows only, as sign-off draws them; no hand-off views
(LEF, Liberty) were written.

Worst functional paths
----------------------

The ten worst setup paths in functional mode at SS, from the routed database with the sign-off
parasitics (``make tables``). All ten are core_clk paths of 20 to 23 cells.

.. list-table:: The 10 worst setup paths in functional mode at SS, run route-24
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Cells
     - Start unit
     - End unit
     - Check
   * - 16.2
     - ``u_core.u_sequencer.ln_valid$_SDFFE_PN0P_``
     - ``u_core.u_sequencer.lane_cycles[31]$_SDFFE_PP0P_``
     - 20
     - Sequencer
     - Sequencer
     - core_clk
   * - 18.4
     - ``u_fingers.g_finger[0].u_finger.u_tracking.loop_sum[1]$_SDFFE_PP0P_``
     - ``u_fingers.g_finger[0].u_finger.u_tracking.slip_count[10]$_SDFFE_PP0P_``
     - 23
     - Fingers
     - Fingers
     - core_clk
   * - 19.8
     - ``u_fingers.beat_prev[13]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[3].u_finger.u_tracking.late_sum[10]$_DFFE_PP_``
     - 21
     - Combiner
     - Fingers
     - core_clk
   * - 20.6
     - ``u_fingers.beat_prev2_late[5]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.early_sum[23]$_DFFE_PP_``
     - 21
     - Combiner
     - Fingers
     - core_clk
   * - 21.0
     - ``u_fingers.beat_prev[13]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[3].u_finger.u_tracking.late_sum[11]$_DFFE_PP_``
     - 21
     - Combiner
     - Fingers
     - core_clk
   * - 21.2
     - ``u_core.u_accumulate_2.energy_q[1]$_SDFF_PP0_``
     - ``u_core.u_accumulate_2.energy_w[0]$_DFF_P_``
     - 20
     - Accumulate
     - Accumulate
     - core_clk
   * - 21.5
     - ``u_fingers.g_finger[1].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_qp[22]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
   * - 21.6
     - ``u_fingers.g_finger[2].u_finger.track_thresh[0]$_DFFE_PP_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.slip_count[15]$_SDFFE_PP0P_``
     - 21
     - Fingers
     - Fingers
     - core_clk
   * - 21.7
     - ``u_fingers.g_finger[2].u_finger.phase[0]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[2].u_finger.pilot_sum[11]$_DFFE_PP_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 21.8
     - ``u_fingers.beat_prev[13]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[3].u_finger.u_tracking.late_sum[23]$_DFFE_PP_``
     - 20
     - Combiner
     - Fingers
     - core_clk

Timing by mode, corner and clock
--------------------------------

From the endpoint slacks of the sign-off run (``scripts/timing_table.py``). SRAM macro pins and clock-gate
enables have no clock in the sign-off tables and have lines of their own.

.. list-table:: Timing by mode, corner and clock, run route-24
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Setup failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold failing
     - Endpoints setup/hold
   * - func
     - SS
     - core_clk
     - +16.2
     - 0.0
     - 0
     - +21.8
     - 0.0
     - 0
     - 15908/15905
   * - func
     - SS
     - fabric_clk
     - +440.6
     - 0.0
     - 0
     - +44.9
     - 0.0
     - 0
     - 272/265
   * - func
     - SS
     - unattributed: SRAM macro pins
     - +296.4
     - 0.0
     - 0
     - +59.5
     - 0.0
     - 0
     - 368/368
   * - func
     - SS
     - unattributed: clock-gate enables
     - +243.7
     - 0.0
     - 0
     - +155.1
     - 0.0
     - 0
     - 17/17
   * - func
     - TT
     - core_clk
     - +142.6
     - 0.0
     - 0
     - +14.4
     - 0.0
     - 0
     - 15908/15905
   * - func
     - TT
     - fabric_clk
     - +566.0
     - 0.0
     - 0
     - +29.7
     - 0.0
     - 0
     - 272/265
   * - func
     - TT
     - unattributed: SRAM macro pins
     - +465.4
     - 0.0
     - 0
     - +26.0
     - 0.0
     - 0
     - 368/368
   * - func
     - TT
     - unattributed: clock-gate enables
     - +412.9
     - 0.0
     - 0
     - +110.7
     - 0.0
     - 0
     - 17/17
   * - func
     - FF
     - core_clk
     - +203.3
     - 0.0
     - 0
     - +8.3
     - 0.0
     - 0
     - 15908/15905
   * - func
     - FF
     - fabric_clk
     - +633.1
     - 0.0
     - 0
     - +18.1
     - 0.0
     - 0
     - 272/265
   * - func
     - FF
     - unattributed: SRAM macro pins
     - +547.0
     - 0.0
     - 0
     - +5.4
     - 0.0
     - 0
     - 368/368
   * - func
     - FF
     - unattributed: clock-gate enables
     - +498.1
     - 0.0
     - 0
     - +81.7
     - 0.0
     - 0
     - 17/17
   * - shift
     - SS
     - core_clk
     - +691.7
     - 0.0
     - 0
     - -8.3
     - -8.3
     - 1
     - 15908/15906
   * - shift
     - SS
     - fabric_clk
     - +472.2
     - 0.0
     - 0
     - +44.9
     - 0.0
     - 0
     - 271/265
   * - shift
     - SS
     - unattributed: SRAM macro pins
     - +9408.4
     - 0.0
     - 0
     - +59.5
     - 0.0
     - 0
     - 368/368
   * - shift
     - SS
     - unattributed: clock-gate enables
     - +9355.7
     - 0.0
     - 0
     - +155.1
     - 0.0
     - 0
     - 17/17
   * - shift
     - TT
     - core_clk
     - +753.8
     - 0.0
     - 0
     - -2.2
     - -2.2
     - 1
     - 15908/15906
   * - shift
     - TT
     - fabric_clk
     - +592.8
     - 0.0
     - 0
     - +29.7
     - 0.0
     - 0
     - 271/265
   * - shift
     - TT
     - unattributed: SRAM macro pins
     - +9577.4
     - 0.0
     - 0
     - +26.0
     - 0.0
     - 0
     - 368/368
   * - shift
     - TT
     - unattributed: clock-gate enables
     - +9525.8
     - 0.0
     - 0
     - +110.7
     - 0.0
     - 0
     - 17/17
   * - shift
     - FF
     - core_clk
     - +786.7
     - 0.0
     - 0
     - -0.6
     - -0.6
     - 1
     - 15908/15906
   * - shift
     - FF
     - fabric_clk
     - +660.2
     - 0.0
     - 0
     - +18.1
     - 0.0
     - 0
     - 271/265
   * - shift
     - FF
     - unattributed: SRAM macro pins
     - +9659.0
     - 0.0
     - 0
     - +5.4
     - 0.0
     - 0
     - 368/368
   * - shift
     - FF
     - unattributed: clock-gate enables
     - +9616.6
     - 0.0
     - 0
     - +81.7
     - 0.0
     - 0
     - 17/17

Each endpoint is counted once per check with its worst slack, under the clock of the register it
ends on, including the bounded crossings and the core reset input, which end on registers of the
capturing clock. An output port is counted under the clock of its output delay. The sign-off data
gives no clock for the SRAM macro clock pins or the clock-gate cells, so their inputs have their
own lines.
