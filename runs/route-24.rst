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
