Run handoff-route-24: hand-off views of the routed layout
=========================================================

This run wrote the hand-off views of ``mangrove_srch`` from the layout of run route-24 (the flow's
``base`` results) and read each of them back with the tool that would consume it (``make handoff
handoff-check``, four single-thread sessions at a time, 3 minutes 42 seconds from an empty folder,
of which about 75 seconds read back). The check passed. The views are in
``build/handoff/views``, the session logs in ``build/handoff/logs`` and ``build/handoff/check``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - Written by
     - Read back by
   * - ``mangrove_srch.gds``
     - 87,829,684
     - copy of the flow's stream-out
     - KLayout: one top cell, 210.060 x 105.030 um, 166 cells, only the two SRAM cells empty
   * - ``mangrove_srch.lef``
     - 26,412
     - ``write_abstract_lef -bloat_occupied_layers``, filtered
     - OpenROAD, after the kit's LEF, linked under the wrapper
   * - ``mangrove_srch.v``
     - 8,513,395
     - ``write_verilog`` without physical-only cells
     - OpenROAD: 71,911 cells linked, read with each mode's SDC
   * - ``mangrove_srch_pg.v``
     - 16,157,271
     - ``write_verilog -include_pwr_gnd``
     - OpenROAD: 155,919 cells, 311,838 supply pins on VDD and VSS, none open
   * - ``mangrove_srch_ss.spef``, ``_tt``, ``_ff``
     - 101,217,677 each
     - flow's extraction with a header
     - OpenSTA on the routed database at SS (func, shift), TT (func), FF (func, shift)
   * - ``mangrove_srch_func.sdc``
     - 65,564
     - ``write_sdc`` after the mode's constraints
     - OpenROAD on the netlist; OpenSTA on the routed database at SS
   * - ``mangrove_srch_shift.sdc``
     - 64,255
     - as above
     - as above
   * - ``mangrove_srch_func_ss.lib``, ``_func_ff``
     - 106,361 and 106,080
     - ``write_timing_model``, one session each
     - OpenSTA, linked under the wrapper and timed
   * - ``mangrove_srch_shift_ss.lib``, ``_shift_ff``
     - 98,635 and 98,386
     - as above
     - as above

The abstract, both netlists and the four models carry the same 135 signal ports. The abstract is
210.06 x 105.03 um, class BLOCK, with the pins on the edges that the integration notes (Pins and
port budgets) give them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - 87
     - M5
   * - south
     - 22
     - M5
   * - west
     - 17
     - M4
   * - east
     - 9
     - M4

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer with one rectangle over
the outline, including M9 and the implant layers. ``scripts/handoff_physical.tcl`` keeps the
obstructions on M1 to M8 only. M9 then holds nothing but the 19 VDD and 20 VSS straps, which are
the supply pins, and M8 stays blocked because it carries the block's power mesh. The logical
netlist leaves out the 20 masters without a signal pin (fillers, decaps, taps), so its 71,911
cells are the 71,905 placed cells and the six SRAMs.

ASAP7 has one set of OpenRCX rules, so the three SPEF files hold the same extraction and are
identical below a three-line header that says so. Each read leaves 692 drivers without
parasitics, all without a load (683 clock-tree dummy loads, 8 ties and the unread ``ahb_htrans[0]``).

Constraints
-----------

Each mode's SDC is read on the routed database with SS and FF loaded together and written back
with ``write_sdc``. A port delay then counts from the clock pin of one register, the one nearest the
mean clock arrival at both corners, given as ``-reference_pin``. That form holds at every corner
but needs the block's netlist, and the timing models are written from it. For a reader without the
netlist, the same session also writes one file per mode and corner (``mangrove_srch_func_ss.sdc``,
``_ff``, and the same for shift) in which every port delay counts from the clock edge at the port, an
input's delay plus the mean arrival and an output's delay less it. The means on this layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk at SS, FF
     - fabric_clk at SS, FF
   * - func
     - 299.5, 174.1 ps
     - 140.4, 82.3 ps
   * - shift
     - 301.8, 177.5 ps
     - 140.4, 82.3 ps

Both files passed the text check (no sourced file, no path outside braced names, no variable),
read onto the hand-off netlist with every reference pin found, and give each of the 133 ports
other than the clocks a minimum and a maximum delay. Timed on the routed block with the SS
parasitics, each port group comes within 0.4 ps of the block's own constraints in both modes.

Timing models
-------------

``write_timing_model`` adds a clock port's driving cell to every arc of that clock. Each model
session therefore reads the mode's hand-off SDC through a filter in ``scripts/handoff_liberty.tcl``
that drops the ``set_driving_cell`` lines of the two clock source ports (``core_clk`` and
``fabric_clk``) and keeps everything else. ``flow/mangrove_srch.sdc`` is not changed. The tool writes
``VDD`` and ``VSS`` as plain input pins; the script turns them into ``pg_pin`` groups with a
``voltage_map`` at the corner's voltage, so that a chip netlist without supplies leaves no input
floating.

Each model was linked under ``tests/cases/handoff_wrapper.v`` and timed with the block's clocks,
uncertainties, exceptions, case analysis, driving cells and loads. Each port delay takes the
clock arrival at its reference register as a number (the late arrival for ``-max``, the early one
for ``-min``, added to an input delay and taken from an output delay). The derates stay out,
because the arcs carry them. Worst slack in ps of each port group, block against model
(``handoff-check``)::

    Mode   Corner Port group        Setup     Model     Diff        Hold     Model     Diff
    func   SS     west_in           296.2     303.7     +7.5        21.8      56.7    +35.0
    func   SS     east_out          305.6     328.3    +22.7        95.9     131.3    +35.4
    func   SS     ahb_in            864.3     877.9    +13.7        55.8      76.6    +20.8
    func   SS     ahb_out          1087.6    1093.6     +6.0        86.7     116.7    +30.1
    func   SS     core_rst_n         35.3     281.5   +246.1           -         -        -
    func   SS     fabric_rst_n      838.4     803.1    -35.4        97.5     159.9    +62.5
    func   SS     scan_in           214.8     222.4     +7.7        40.5      78.3    +37.7
    func   SS     scan_out          232.6     256.2    +23.7        99.1     135.5    +36.4
    func   FF     west_in           387.5     396.1     +8.6         8.3      23.8    +15.5
    func   FF     east_out          378.7     388.6     +9.9        48.6      72.1    +23.5
    func   FF     ahb_in           1033.4    1044.1    +10.7        24.5      33.2     +8.7
    func   FF     ahb_out          1153.9    1155.0     +1.1        41.2      60.0    +18.8
    func   FF     core_rst_n        203.3     357.1   +153.8           -         -        -
    func   FF     fabric_rst_n      995.4     988.9     -6.5        61.5      90.7    +29.1
    func   FF     scan_in           309.8     318.0     +8.3        16.7      33.2    +16.6
    func   FF     scan_out          323.0     333.1    +10.2        43.5      65.7    +22.2
    shift  SS     west_in          5762.8    5770.2     +7.5        25.9      60.9    +35.0
    shift  SS     east_out         5818.0    5840.7    +22.7        91.8     127.2    +35.4
    shift  SS     ahb_in           5614.3    5627.9    +13.7        55.8      76.6    +20.8
    shift  SS     ahb_out          5837.6    5843.6     +6.0        86.7     116.7    +30.1
    shift  SS     core_rst_n       5843.3    5837.2     -6.0        -4.2      37.8    +42.0
    shift  SS     fabric_rst_n     5588.4    5553.1    -35.4        97.5     159.9    +62.5
    shift  SS     scan_in          5789.5    5795.1     +5.6        44.9      86.4    +41.5
    shift  SS     scan_out         5773.7    5794.1    +20.4       102.2     134.4    +32.1
    shift  FF     west_in          5850.5    5859.2     +8.6        11.3      26.8    +15.5
    shift  FF     east_out         5894.6    5904.6     +9.9        45.6      69.1    +23.5
    shift  FF     ahb_in           5783.4    5794.1    +10.7        24.5      33.2     +8.7
    shift  FF     ahb_out          5903.9    5905.0     +1.1        41.2      60.0    +18.8
    shift  FF     core_rst_n       5892.5    5894.4     +1.9         2.4      22.1    +19.7
    shift  FF     fabric_rst_n     5745.4    5738.9     -6.5        61.5      90.7    +29.1
    shift  FF     scan_in          5873.0    5880.6     +7.6        19.7      36.4    +16.6
    shift  FF     scan_out         5847.7    5856.8     +9.1        51.6      73.0    +21.4

The ``test_in`` group (``test_mode`` and ``scan_en``) is held by case analysis in both modes and has
no timed path, so its rows are left out.

Setup agrees within 24 ps, the model mostly on the optimistic side. Two groups stand apart.
``core_rst_n`` in func is bounded by an 888 ps maximum delay that ignores clock latency, whereas the
model's setup arc carries the capture latency, so the model shows 246 ps more at SS. ``fabric_rst_n``
is 35 ps pessimistic at SS, which was not traced further.

Hold does not agree. The model is optimistic in every group, by 9 to 62 ps, and in shift at SS it
shows +37.8 ps on ``core_rst_n``, where the block misses hold by 4.2 ps (the open item, -8.3 ps in
sign-off with its own extraction). Three causes were measured at func SS:

- The model has one clock-to-output table per arc, near the late path. For ``east_sym[0]`` at 5 fF
  it gives 421 ps rising and 414 ps falling, where the block with an ideal clock edge gives 427 ps
  on its late rising path and 365 ps on its early falling one. Hold at the outputs is timed with
  the late value.
- The input hold arcs are smaller than the block's: 168.7 ps for a falling ``west_data[3]`` against
  186.2 ps in the block with an ideal clock edge.
- The model's clock arcs do not depend on the slew at its clock pin. The RVT buffer on
  ``core_clk`` delays the block's registers by 43 ps at SS and the wrapper's model pin by 27 ps.

The models therefore serve the chip's setup budgets. Hold at the block's pins must be taken from
the netlist with SPEF and the hand-off SDC, or the models used with a hold margin of at least the
62.5 ps seen here.

Bad inputs
----------

``make handoff-check-failing`` runs the check on two spoiled copies of the views
(``tests/cases/handoff_spoil_views.sh``, 3 minutes) and passes only if both fail on the spoiled
view. With the abstract cut in half (``make handoff-check-truncated-lef``)::

    handoff-check: FAIL lef: read_lef fails with ODB-0292, see lef.log
    handoff-check: FAIL: 1 problems with the views

With ``source /opt/signoff/sdc.tcl`` put back into the functional SDC (``make
handoff-check-sdc-path``)::

    handoff-check: FAIL netlist_func: line 1 refers to a path or variable: source /opt/signoff/sdc.tcl
    handoff-check: FAIL: 1 problems with the views

Not checked
-----------

The GDS is a byte copy of the stream-out that sign-off judged, and no DRC or LVS ran on it here.
The abstract was not placed and routed in a chip, so pin access through the M1 to M8 obstructions
was not tried. The supply netlist was linked, not compared against the layout. The TT parasitics
were read in func only. No model was written at TT, and the models were read by OpenSTA alone.
Their ``area`` (12,496 um2 at func SS) is the cell area, not the 22,063 um2 outline.
