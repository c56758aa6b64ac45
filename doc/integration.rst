Mangrove-SRCH integration notes
===============================

Mangrove-SRCH is delivered as one flat hard block, ``mangrove_srch``, for ASAP7, 210.06 x 105.03 um with
six SRAM macros inside its outline. It sits between the front-end decimator on its west side, the
Viterbi decoder on its east side and the AHB-Lite fabric on its north side. Its clocks, resets and test
pins enter from the south. You take it as the hand-off views that ``make handoff`` writes from the
routed layout.

The release layout is release 1.5, the leakage recovery of the 1.125 GHz layout of run
release-1.5b. ``make signoff`` writes its views to ``build/handoff_leakage/views`` (``make handoff
handoff-check FLOW_VARIANT=leakage ASAP7_USE_VT='LVT SLVT RVT' HANDOFF_VTS='LVT SLVT RVT'
HANDOFF_WORK=build/handoff_leakage``) and the base layout's to ``build/handoff/views``. The recovery
changes cell masters only, so both have the same outline, pins, placement, clock tree, chains and
wires. Release 1.5 is a new layout with the pins of releases 1.2 to 1.4, placed from the same pin
file, so the pin positions below still hold. Clock arrivals, strap positions and chain lengths that
name run release-1.1 or release-1.2 describe the layout of those releases. They change with every
layout, so read them again from the views of the layout that you integrate.

The cells of release 1.5 come in all three threshold flavors (47,904 RVT, 18,099 LVT and 1,714 SLVT
of 67,717). Read the kit's RVT Liberty, LEF and GDS beside the LVT and SLVT ones wherever you use the
netlists, the SPEF or the GDS.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Use it for
   * - ``mangrove_srch.gds``
     - The layout, top cell ``mangrove_srch``. The SRAM cells are empty.
     - Chip stream-out, once you have merged the SRAM layouts
   * - ``mangrove_srch.lef``
     - Abstract of class BLOCK: outline, signal pins on M4 and M5 at the edges, ``VDD`` and ``VSS``
       as M9 straps, obstructions over the whole outline on M1 to M8
     - Chip floorplan, placement and routing
   * - ``mangrove_srch_func_ss.lib``, ``_func_ff``, ``_shift_ss``, ``_shift_ff``
     - Timing models per mode and corner with the late clock-to-output arcs, ``VDD`` and ``VSS`` as
       supply pins
     - Chip setup checks (see Timing models)
   * - ``mangrove_srch_func_ss_early.lib`` and the same for each mode and corner
     - The same models with the early clock-to-output arcs
     - Chip hold checks
   * - ``mangrove_srch.v``
     - Netlist without supply pins and without physical-only cells, 67,723 instances with the six
       SRAMs
     - Timing with SPEF, simulation, ATPG
   * - ``mangrove_srch_pg.v``
     - Netlist with ``VDD`` and ``VSS``, including fillers, taps and decaps, 152,106 instances
     - LVS and supply-aware checks
   * - ``mangrove_srch_ss.spef``, ``_tt``, ``_ff``
     - Parasitics of the routed block
     - Timing with the netlist
   * - ``mangrove_srch_func_ss.sdc``, ``_func_tt``, ``_func_ff``, and the same for ``shift``
     - The block's constraints per mode and corner, with each port delay counted from the clock pin of
       the reference register that sign-off uses at that corner
     - Timing the block netlist with SPEF, hold at the block's pins
   * - ``mangrove_srch_func_ss_model.sdc``, ``_func_ff_model``, ``_shift_ss_model``, ``_shift_ff_model``
     - The port constraints per mode and corner, with each port delay counted from the clock edge at
       the port
     - Timing the models, port budgets in numbers
   * - ``mangrove_srch_scan_chains.txt``
     - Domain, length and stages of each scan chain, from ``scan_in`` to ``scan_out``
     - ATPG (see Scan)

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction and differ
only in their header. The reference registers of the netlist SDC files need the block netlist. Their
names, clock arrivals and the mean arrival of each clock are in each file's header, and they change
with every layout.

SRAM macros
~~~~~~~~~~~

The SRAMs are in the views as abstracts only. You must merge the layouts of the two kit cells below
from their memory views into the GDS before any chip DRC, LVS or tape-out.

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 38

   * - Cell
     - Instances
     - Size (um)
     - Use
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - Sample banks, along the north edge from the west corner
   * - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - Result banks, at the east edge

Both macros have a typical view only. The block's timing derates them by 10% at every corner, and
every figure that rests on their timing or power, including the block's power and IR drop, is an
estimate. The kit's simulation model of ``fakeram_256x64`` ORs a write into the old word and that of
``fakeram7_64x28`` is an empty stub, so simulate the block with the project's own models in ``sim/``.

Speed grades
------------

Mangrove-SRCH comes in two speed grades, with ``core_clk`` at 1.125 GHz (0.888 ns) or at 1.2 GHz
(0.833 ns) and ``fabric_clk`` at 400 MHz in both. These notes describe the 1.125 GHz grade, and this
section gives what differs for the 1.2 GHz grade. The 1.2 GHz grade is a drop-in for the same place
on the chip: its outline, ports, pin shapes and pin order equal the 1.125 GHz layout's, which its
sign-off checks against that layout's routed database (run release-1.5b). Both grades place their
pins from ``flow/pins_1125.tcl``, written from the 1.125 GHz layout of release 1.3.

In the 1.2 GHz grade's netlist, the cells of the accumulate stages, the fingers and the combiner
carry a slash after their module instance (``u_fingers.g_finger[2].u_finger/u_tracking.late_sum[23]$_DFFE_PP_``),
because those modules are kept whole in synthesis. Scripts that find its cells by name must allow
for it.

``make signoff`` builds the 1.2 GHz grade's views in ``build/handoff_1200/views`` among the grade's
checks (``make handoff handoff-check FLOW_VARIANT=1200 HANDOFF_WORK=build/handoff_1200``). The
1.125 GHz grade's views are those of release 1.5 in ``build/handoff_leakage/views``. Both sets have
the same file names and the same cell name, ``mangrove_srch``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - Hand-off views
     - ``build/handoff_leakage/views``
     - ``build/handoff_1200/views``
   * - ``core_clk`` in func
     - 0.888 ns
     - 0.833 ns
   * - Delay of ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[6:0]`` and ``scan_out[6:0]``
       in func
     - 444 ps
     - 416.5 ps
   * - Bound on ``core_rst_n`` to the synchronizer in func
     - 888 ps
     - 833 ps
   * - Macro power assumed by the IR check, ``fakeram_256x64`` and ``fakeram7_64x28``
     - 2.0 and 0.5 mW
     - 2.134 and 0.534 mW
   * - Threshold flavors of the standard cells
     - RVT, LVT and SLVT
     - LVT and SLVT

The other port delays of Port constraints hold for both grades. The bridge gives the same wait states
in both (*Mangrove-SRCH interface*, section AHB-Lite slave), so your bus master sees no difference.
Each grade has its own layout and clock tree, so the clock insertion delays, the mean clock arrivals
from which the port delays count, the timing models and the scan chain listing differ. Read them from
the views of the grade that you integrate, and time its pins with its own SDC files, which carry its
core period.

Pins
----

Each signal pin is a 0.024 x 0.084 um shape at the die edge. West and east pins are on M4, north and
south pins on M5. Every bus is kept together, with bit 0 at its south or west end. The table gives the
pin centers along the edge in um from the south-west corner of the die, in run release-1.2, as
printed by ``python3 scripts/lef_pin_map.py build/handoff/views/mangrove_srch.lef``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 22 22

   * - Port
     - Pins
     - Edge
     - Layer
     - From
     - To
   * - ``west_valid``
     - 1
     - west
     - M4
     - y 57.228
     - 
   * - ``west_data``
     - 16
     - west
     - M4
     - y 57.324
     - y 58.764
   * - ``ahb_hwdata``
     - 32
     - north
     - M5
     - x 177.516
     - x 180.492
   * - ``ahb_haddr``
     - 12
     - north
     - M5
     - x 182.508
     - x 183.564
   * - ``ahb_hwrite``
     - 1
     - north
     - M5
     - x 186.060
     - 
   * - ``ahb_hsize``
     - 3
     - north
     - M5
     - x 186.444
     - x 186.636
   * - ``ahb_hready``
     - 1
     - north
     - M5
     - x 186.924
     - 
   * - ``ahb_hresp``
     - 1
     - north
     - M5
     - x 187.020
     - 
   * - ``ahb_hsel``
     - 1
     - north
     - M5
     - x 187.116
     - 
   * - ``ahb_hreadyout``
     - 1
     - north
     - M5
     - x 187.212
     - 
   * - ``ahb_htrans``
     - 2
     - north
     - M5
     - x 187.308
     - x 187.404
   * - ``ahb_hrdata``
     - 32
     - north
     - M5
     - x 187.500
     - x 190.476
   * - ``ahb_irq``
     - 1
     - north
     - M5
     - x 190.572
     - 
   * - ``east_sym``
     - 6
     - east
     - M4
     - y 5.292
     - y 5.772
   * - ``east_sym_valid``
     - 1
     - east
     - M4
     - y 5.868
     - 
   * - ``east_ind``
     - 1
     - east
     - M4
     - y 30.060
     - 
   * - ``east_ind_valid``
     - 1
     - east
     - M4
     - y 30.444
     - 
   * - ``core_clk``
     - 1
     - south
     - M5
     - x 88.236
     - 
   * - ``scan_en``
     - 1
     - south
     - M5
     - x 88.332
     - 
   * - ``scan_in``
     - 8
     - south
     - M5
     - x 107.436
     - x 108.108
   * - ``scan_out``
     - 8
     - south
     - M5
     - x 120.492
     - x 121.164
   * - ``core_rst_n``
     - 1
     - south
     - M5
     - x 121.452
     - 
   * - ``test_mode``
     - 1
     - south
     - M5
     - x 121.548
     - 
   * - ``fabric_rst_n``
     - 1
     - south
     - M5
     - x 121.644
     - 
   * - ``fabric_clk``
     - 1
     - south
     - M5
     - x 121.740
     - 

The pin placer chooses each pin's slot within its group's region on the edge, so the positions can
move from one layout to the next while the edges and layers stay. The regions are given in
*Mangrove-SRCH specification*, section Pins. The script fails on an abstract that it cannot read
completely, on a pin that is not on exactly one edge and on a bus split over two edges
(``python3 scripts/lef_pin_map.py tests/cases/lef_pin_off_edge.lef`` must fail).

Treat the block as a full obstruction from M1 to M8. M9 carries only the supply straps.

Clocks and resets
-----------------

Both clocks enter at the south edge. ``fabric_clk`` is asynchronous to ``core_clk`` in both modes,
so you may take it from an unrelated source, and you need not time any path between the two clocks
at the block's pins. Every crossing is inside the block, through synchronizers and a four-phase
bridge.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Clock
     - func
     - shift
     - Mean arrival at the block's registers, func, run release-1.2
   * - ``core_clk``
     - 0.888 ns (1.125 GHz)
     - 10 ns
     - 299.1 ps at SS, 173.8 ps at FF
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 141.4 ps at SS, 82.9 ps at FF

Port delays count from these mean arrivals, not from the clock pin, so balance the clock of the
neighboring registers to the block's insertion delay. The timing models give the insertion delay as
minimum and maximum clock-tree-path arcs. In mode ``shift`` the mean ``core_clk`` arrival is 301.6 ps at
SS and 177.3 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 38 18 28

   * - Reset
     - Type
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - Asynchronous, active low, through a two-stage synchronizer
     - 10 core cycles (8.88 ns), or 4 cycles of ``fabric_clk`` (10 ns)
     - Core domain only
   * - ``fabric_rst_n``
     - The bus HRESETn, synchronous to ``fabric_clk``, active low
     - 6 fabric cycles (15 ns)
     - Fabric domain, and the core side of the bridge

Keep both clocks running while a reset is low. Every control flop is reset synchronously, because the
ASAP7 scan flop has no asynchronous reset, and the minimum lengths count clock edges. Each reset may be
asserted alone. While the core alone is in reset, the fabric registers keep their values,
``STATUS[2]`` reads 1 and every core-domain access gets ERROR. During a fabric reset alone the core
goes on with its search and its fingers, and you read ``CORE_STATUS`` afterwards to learn what
happened. When both are asserted together, each must meet its own minimum, and they may be released in
either order.

At power-up, ``fabric_rst_n`` must be low on at least the first 5 ``fabric_clk`` edges after
``core_rst_n`` falls, or after both clocks start if both resets are low from the beginning, so that
the synchronizer stages and edge detectors, which take no reset, cannot set an interrupt from their
unknown power-up state. In mode ``shift``, ``test_mode`` holds the synchronized resets inactive. What
each reset does at the registers is given in *Mangrove-SRCH interface*, section Resets.

Port constraints
----------------

The hand-off SDC assumes the values below. ``BUFx2_ASAP7_75t_R`` drives every input, the clocks
included, and every output drives 5 fF. The clocks carry 27 ps of setup and 8 ps of hold uncertainty,
with 5% early and late derates on cells and nets. The block's side of each budget is derived in
*Mangrove-SRCH specification*, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 14 22

   * - Ports
     - Clock
     - Delay, func
     - Delay, shift
     - Note
   * - ``west_valid``, ``west_data`` in
     - ``core_clk``
     - 355 ps
     - 4 ns
     - 
   * - ``east_*`` out
     - ``core_clk``
     - 400 ps
     - 4 ns
     - 
   * - ``ahb_*`` in and out
     - ``fabric_clk``
     - 1.25 ns
     - 4 ns
     - 
   * - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``core_clk``
     - 444 ps
     - 4 ns
     - 
   * - ``scan_in[7]``, ``fabric_rst_n`` in, ``scan_out[7]`` out
     - ``fabric_clk``
     - 1.25 ns
     - 4 ns
     - 
   * - ``core_rst_n`` in
     - ``core_clk``
     - 444 ps
     - 4 ns
     - See below
   * - ``test_mode``, ``scan_en`` in
     - ``core_clk``
     - 444 ps
     - 4 ns
     - Held at 0 in func, 1 in shift

Every minimum delay is 0. Outside the west, east and AHB budgets the delay is 50% of the period in
func, and in shift it is 40% of the 10 ns period for every port. In func, ``core_rst_n`` is also
bounded to 888 ps from the port to the synchronizer, without clock latency, and its hold check is cut.
In shift it is timed as an ordinary input with hold. ``test_mode`` and ``scan_en`` are held by case
analysis and have no timed path. Every output comes from a flop. Mode ``capture`` of the block's SDC,
for the scan capture cycle, uses the delays of shift; it has no hand-off files of its own.

The netlist SDC files count each port delay from the clock pin of a reference register, the
register nearest the mean clock arrival at that corner. Sign-off chooses it in the same way at each
corner, so the files give exactly the sign-off's port slack. In the model SDC files the reference
register's clock arrival is a number: an input delay is the value above plus the register's late
arrival for ``-max`` and its early arrival for ``-min``, as OpenSTA applies a reference pin, and an
output delay is the value less it. At func SS, for example, ``west_data`` has a maximum input delay of
674.9 ps and a minimum of 278.3 ps from the ``core_clk`` edge at the port. The model SDC files keep the
global 5% derates for your cells around the block and leave out the SRAM derates, which bind to
nothing outside it.

The hand-off check times the routed block with each netlist SDC file and with the sign-off's own
constraints, and the models with each model SDC file and with the constraints taken from the block
session, and fails where any port's setup or hold slack differs by more than 1 ps. In run
release-1.2 every port agreed within 0.05 ps, in both modes at SS, TT and FF.

Timing models
-------------

Each mode and corner has two models of the block's ports. Both hold a setup and a hold arc for each
input to its clock and the insertion delay of each clock pin. The clock-to-output arcs are the block's
late ones in ``mangrove_srch_MODE_CORNER.lib`` and its early ones in
``mangrove_srch_MODE_CORNER_early.lib``, because a Liberty arc has one delay. Read the first for setup
and the second for hold, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min`` in one session
(the cell is ``mangrove_srch`` in both), or in separate setup and hold runs.

The arcs carry the block's 5% derates and its clock uncertainty is not in them. Exempt the block's
cell from your derates, as in the example below, and time the pins with the model SDC file of the mode
and corner, which keeps the maximum delay of 888 ps on ``core_rst_n`` in func. The setup arc of
``core_rst_n`` in func is set so that this bound gives the block's slack, so time that pin under the
bound and not against the clock.

.. code-block:: tcl

   read_liberty -max mangrove_srch_func_ss.lib
   read_liberty -min mangrove_srch_func_ss_early.lib
   # after linking and reading mangrove_srch_func_ss_model.sdc or your own constraints
   foreach lib {mangrove_srch_func_ss mangrove_srch_func_ss_early} {
     set_timing_derate -early -cell_delay 1.0 [get_lib_cells $lib/mangrove_srch]
     set_timing_derate -late -cell_delay 1.0 [get_lib_cells $lib/mangrove_srch]
   }

In func, ``core_rst_n`` has no hold arc. ``ahb_htrans[0]`` has no load inside the block, because NONSEQ
and SEQ are handled alike, and has no arc. ``VDD`` and ``VSS`` are supply pins with a ``voltage_map``
at the corner's voltage (0.63 V at SS, 0.77 V at FF), and a chip netlist without supplies leaves no
input floating. The models hold no power data, and there is no TT model. Their ``area`` is the cell
area (12,158 um2 in every model), not the 22,063 um2 outline, so take the block's size from the
abstract.

How the arcs are set
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives the pins, buses, pin capacitances and the shape of each clock-to-output
table, but its arc values were up to 55.7 ps optimistic in hold and 23.2 ps in setup against the block
in run release-1.1. The release-1.1 models were read against the block's paths at func SS, and three
causes account for every port group.

* The writer ignores ``set_timing_derate``. Models written with and without the derates are
  identical, and each clock-to-output arc equals the block's late path divided by 1.05 (``east_sym[2]``:
  433.9 ps against 454.2 ps / 1.05). Setup loses 5% of the clock-to-output path, hold 5% of the clock
  tree and the data path on both sides.
* The writer counts each input arc from the port ahead of the SDC's driving cell, so the arc holds
  the driver's delay and your driver adds it again. Most pins load the driver lightly and the effect is
  a few picoseconds. ``fabric_rst_n`` has 13.6 fF, and its setup arc, 216.2 ps, is the block's worst
  path from the pin (176.7 ps, to a status register) plus 56.7 ps of driver delay less 17.3 ps of lost
  derates. Written without the driving cells, the arc is 159.4 ps.
* One clock-to-output value serves setup and hold, so the early path is lost.

The hand-off writer therefore keeps only the structure and sets every value again from the routed
block with its own constraints (``scripts/handoff_liberty.tcl`` and
``scripts/handoff_liberty_arcs.tcl``). For each input and transition, the setup arc follows from the
block's setup slack at the port, and the hold arc from its hold slack. Each clock-to-output arc is the
block's late or early arrival at the port less the clock's arrival at the model pin, and each table
keeps its slope over the load. The arrivals at the model's pins are those that a chip's timer computes
for the constraints' driver into the model's pin capacitance, with the global derates. In the block
the same driver sees the pin's wire as a resistive net and takes up to 7.4 ps longer (4.8 ps on the
``fabric_clk`` pin, whose wire runs 80 um to the first buffer), and the arcs take that difference in.

The models therefore reproduce the block's port slack exactly where your pins are driven and loaded
as the constraints assume (``BUFx2_ASAP7_75t_R`` and 5 fF). The hand-off check holds every port group
to at most 5 ps optimistic and 30 ps pessimistic in setup and in hold, in both modes at SS and FF,
and in run release-1.2 the largest difference was 0.1 ps. A stronger driver on ``fabric_clk``,
``fabric_rst_n`` or a long output wire moves the result by part of the figures above, which the
models can't show: every setup and hold arc is a single value, whatever the slew at the pins. Time
those pins with the netlist and SPEF where your drivers differ.

Supplies and power grid
-----------------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.
Its supply pins are vertical M9 straps over the full height of the die. Connect every strap to your
grid, because the block's IR figure assumes that each one is fed.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 44

   * - Pin
     - Straps
     - Width
     - Pitch
     - Left edge of the first and last strap, run release-1.2
   * - ``VDD``
     - 19
     - 1.6 um
     - 10.8 um
     - x 6.18 to 200.58
   * - ``VSS``
     - 20
     - 1.6 um
     - 10.8 um
     - x 0.78 to 205.98

Inside the block the cell rails reach the mesh through vertical M5 straps and stacked vias to
horizontal M8 straps, with six cuts on each via level of a stack, and M8 reaches M9 through arrays of
5 x 14 cuts.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Layer
     - Width
     - Pitch per net
     - Note
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - Cell rows
   * - M5 straps
     - 0.12 um
     - 5.4 um
     - Vertical, over the cells and over each SRAM
   * - M8 straps
     - 0.544 um
     - 5.4 um
     - Horizontal
   * - M9 straps
     - 1.6 um
     - 10.8 um
     - Vertical, the supply pins

The IR budget is 2% of the supply on each rail, 14 mV at 0.70 V. The block is one level, so its whole
2% is measured from its M9 pins. The drop from your bumps to those pins belongs to the chip and is not
part of the block's budget. *Mangrove-SRCH specification*, section IR budget, estimates that 1.6 um M9
straps fed from bumps 50 um apart along them add about 3.4 mV (0.5%). Run release-1.2 measured
4.75 mV (0.68%) on ``VDD`` and 3.88 mV (0.55%) on ``VSS`` at TT, fed at every M9 pin shape. The block
drew 39.5 mW on the sustained workload at TT in the same run, 11.7 mW of it in the SRAMs. Both figures are
estimates, because the SRAM models are typical only and the IR check assumes 2.0 mW for each
``fakeram_256x64`` and 0.5 mW for each ``fakeram7_64x28``.

Scan
----

The block has eight scan chains of ``SDFHx1_ASAP7_75t_L``, from ``scan_in[n]`` to ``scan_out[n]``. No
chain crosses a clock. In mode ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at
100 MHz, every clock gate is held open and the synchronized resets are held inactive. Because the
clocks are asynchronous, you may shift the fabric chain with its clock skewed against ``core_clk``.

In the capture cycle ``test_mode`` stays 1 and ``scan_en`` is 0, so every flop loads its functional
input and every clock gate follows its functional enable. The synchronized resets stay inactive, and
``fabric_rst_n`` acts on the fabric flops as in func. The capture cycle is timed at 100 MHz on both
clocks (*Mangrove-SRCH specification*, section Scan capture). The paths between the clocks have no
hold check, so pulse only one clock in a capture cycle and let your ATPG tool model the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 18 22

   * - Chain
     - Domain
     - In
     - Out
     - Stages, release-1.2
     - ``scan_out`` after N shifts
   * - 0 to 5
     - ``core_clk``
     - ``scan_in[0]`` to ``[5]``
     - ``scan_out[0]`` to ``[5]``
     - 1,135 each
     - inverted
   * - 6
     - ``core_clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,136
     - true
   * - 7
     - ``fabric_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 118
     - true

``SDFHx1`` has only a QN output, so every stage inverts. A bit applied at ``scan_in`` is stored
inverted once for each stage it has passed, and it reaches ``scan_out`` after N shifts inverted N times.
For a chain of N stages the output therefore equals the input of N shifts earlier when N is even and
its complement when N is odd. Your ATPG tool reads the inversions from the netlist. A chain test
pattern must expect the complement on chains of odd length, and a layout that changes a chain's length
by one also flips its polarity.

The lengths above are read from the chain listing of the hand-off views
(``mangrove_srch_scan_chains.txt``). Take the order and lengths for ATPG from the listing of the
layout that you integrate. After the clock tree, each chain keeps its flops and its last stage and is
ordered leaf by leaf, so that the stages of one clock leaf follow each other. The routed netlist of
run release-1.2 shifts a pattern through every stage of all eight chains in the listed order.

Not checked
-----------

The following were not checked on the layouts and views of run release-1.5b:

* The DRC deck ran on the 49 of the die's 242 windows that sign-off draws in each grade. The others
  were not checked on these layouts.
* No DRC or LVS ran on the hand-off GDS, and none with the SRAM layouts merged.
* The abstract was not placed and routed in a chip, so pin access through the M1 to M8 obstructions,
  which also cover the pin shapes, was not tried.
* The supply netlist was linked, not compared against the layout.
* The models were read by OpenSTA alone, and only with the constraints' driver and load at the pins.
* The SPEF files of the three corners hold the same extraction, so no corner variation of the
  parasitics is represented.
* Scan capture was timed at 100 MHz without hold checks between the clocks, which holds only for
  patterns that pulse one clock per capture cycle. The switch of ``scan_en`` between shift and
  capture was not timed as a mode.
* The IR drop leaves out the package and the chip's own grid, and the SRAM timing, power and IR
  figures rest on typical-only models.
