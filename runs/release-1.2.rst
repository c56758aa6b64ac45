Run release-1.2: timing models, scan capture and the release
=============================================================

``make signoff RUN_NAME=release-1.2`` ran on a clean clone of commit 0e5d5a0 with ``build/`` empty,
as one command. Besides the layout and the whole sign-off, it now times scan capture, runs the mutant
proofs, and writes and reads back the new timing models and constraint files. It ended with exit
status 0 after 4,900 s, longer than release-1.1's 3,960 s because of the new steps and because a CI run
and a peak IR run shared the machine. The sign-off in it passed against the figures recorded from
release-1.0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/mangrove_srch.toml --release`` on the same build then gave the same verdict in
635 s::

    signoff 1.6d: mangrove_srch (block, asap7); logs in .../build/signoff/release
    figures: bench_chip_hypotheses_per_cycle=64 bench_symbol_latency_cycles=8 synth_cells=65895
    die_area_um2=22063 core_area_um2=21387 cell_area_um2=9257.7 wire_length_um=3.0443e+05
    power_mw=39.469 period_ns=0.888 setup_slack_ns=0.000158 hold_slack_ns=0.007297
    timed_endpoints=33129 exceptions=8 excepted_endpoints=384 max_delays_ns=0.888
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Between 5ab502c (the last release record) and 0e5d5a0 no RTL, flow setting or hook changed. The
constraints gained a capture mode, which the flow does not read, and the flow, func and shift
readings write back the same SDC as before. The run rebuilt release-1.1's layout: the synthesized
netlist, the routed netlist and the DEF are byte for byte those of run release-1.1-recheck, and the
sign-off figures are equal in every digit (``setup_slack_ns=0.000158 hold_slack_ns=0.007297
power_mw=39.469 wire_length_um=3.0443e+05``). Every layout figure of ``runs/release-1.1.rst`` stands
for this run.

Own checks in the same command::

    scan_shift: PASS in 71 s
    XCHECK PASS
    vt_share: PASS: SLVT is 6.0% of 67267 standard cells, limit 35%
    rf_wr_data_0              45       92.5  u_core.u_peak_sorter.take_ahead[0][0]$_DFF_P_/D
    proof weight on seed2_m107_weighted_sum_load.patch: PROVED, outputs equal (55 s)
    proof pn_jump on seed2_m005_jump_rounds.patch: PROVED, outputs equal (228 s)
    proof bus on seed2_m028_fabric_reset_core.patch: PROVED, outputs equal (51 s)
    handoff-check: PASS: every view read back

Timing models
-------------

The release-1.1 models, written by ``write_timing_model``, were up to 55.7 ps optimistic in hold and
23.2 ps in setup against the block. Three causes were found by reading the arcs against the block's
paths at func SS and by writing the models again with one input changed at a time:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Model written
     - Arcs at func SS
   * - as in release 1.1
     - ``fabric_rst_n`` setup 216.2 ps, ``west_data[0]`` hold 151.1 / 184.2 ps (rise / fall),
       ``east_sym[2]`` clock-to-output 418.8 ps at 5 fF
   * - without the derates
     - identical in every arc: the writer ignores ``set_timing_derate``
   * - without the data ports' driving cells
     - ``fabric_rst_n`` setup 159.4 ps: the 56.7 ps of the driving cell into the pin's 13.6 fF were
       in the arc
   * - with the clock's driving cell
     - every arc of the clock 35 to 42 ps longer

The block's worst path from ``fabric_rst_n`` needs 176.7 ps, so the release-1.1 arc held 56.7 ps of
driver delay less the 17.3 ps that the derates add to the block's path. The clock-to-output arcs equal
the block's late path without its derate (``east_sym[2]``: 433.9 ps in the wrapper against 454.2 ps /
1.05), and one arc serves setup and hold alike.

The models are now set from the block itself: the setup and hold arcs from the slack at each input
and transition, the clock-to-output arcs from the late and early arrival at each output, all counted
from the arrival at the model's pins that a chip's timer computes for the constraints' driver. A late
model serves setup and an early one hold. The output tables are moved to the block's arc at 5 fF plus
the pin's own capacitance, because ``write_timing_model`` gives an output pin the capacitance of the
block's wire up to the port (10.4 fF on ``scan_out[0]``, which first put that group 12.4 ps off in
hold). With the pins taken at the nearest load in the block instead, ``fabric_rst_n`` stayed 6.0 ps
optimistic in setup and the AHB inputs 5.2 ps in hold, because the constraints' driver sees the pin's
wire as a resistive net in the block and as a lumped capacitance at a model pin.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, release 1.1
     - Hold, release 1.1
     - Setup, release 1.2
     - Hold, release 1.2
   * - ``west_*``
     - +8.8 to +9.9
     - +15.8 to +37.6
     - -0.0 to +0.0
     - +0.0
   * - ``east_*``
     - +10.2 to +23.2
     - +23.5 to +35.4
     - -0.0 to +0.0
     - -0.0 to +0.0
   * - ``ahb_*`` inputs
     - +10.3 to +12.8
     - +8.5 to +20.2
     - -0.0 to +0.0
     - +0.0
   * - ``ahb_*`` outputs
     - +1.0 to +5.9
     - +19.3 to +30.9
     - -0.0 to +0.0
     - -0.0
   * - ``core_rst_n``
     - +246.9 (func SS) to -4.7
     - +21.5 to +45.3
     - -0.0 to +0.0
     - -0.0 to +0.0
   * - ``fabric_rst_n``
     - -29.7 to -5.4
     - +25.2 to +55.7
     - -0.0 to +0.0
     - +0.0
   * - ``scan_in``, ``scan_out``
     - -10.2 to +24.3
     - +16.3 to +37.9
     - -0.0 to +0.0
     - -0.0 to +0.0

Model slack less block slack in ps over both modes at SS and FF, from the hand-off check; positive is
optimistic. The check now fails on a group more than 5 ps optimistic or 30 ps pessimistic.

The constraint files are written per mode and corner, each in a session with that corner alone, so
each counts from the reference register that sign-off picks at that corner. Release 1.1's mode files
chose one register for SS and FF together, whose clock came 1.7 ps after the SS mean, and put
``core_rst_n`` at -1.5 ps at func SS. The hand-off check of this run times the routed block with every
netlist SDC file against the sign-off's constraints, and the models with every model SDC file, and
found no port whose slack moved by 0.05 ps or more. The hand-off sessions read a run-time copy of the
sequential Liberty without the clock gate's arc condition, as sign-off does, which puts the shift-mode
hold of ``core_rst_n`` at +37.1 ps at SS, the sign-off figure, where release 1.1's check read 39.4 ps.

``make handoff-check-failing`` on the same layout's views (build of the development tree, commit
640e2b9) failed on every spoiled copy as it must::

    handoff-check: FAIL model_func_ss: west_in hold is optimistic by +20.0 ps, more than 5.0 ps
    handoff-check: FAIL corner_func_ff: west_valid setup differs by +2.0 ps, more than 1.0 ps
    handoff-check: FAIL corner_func_ss: 16 port delays missing, such as {west_data[15] -min} ...
    handoff-check: FAIL netlist_func: line 1 refers to a path or variable: source /opt/signoff/sdc.tcl
    handoff-check: FAIL lef: read_lef fails with ODB-0292, see lef.log

Scan capture and peak IR
------------------------

``make capture-timing`` in the same command timed mode capture at SS and FF::

    setup  SS     clock  core_clk         688.9  u_bridge_fabric.bridge_wdata[23]$_DFFE_PP_/QN -> ...
    setup  SS     clock  fabric_clk       461.6  u_bridge_core.bridge_error$_DFFE_PP_/QN -> ...
    hold   SS     clock  core_clk          20.5  west_data[5] -> u_west_in.beat_data[5]$_DFF_P_/D
    hold   FF     clock  core_clk           7.3  west_data[10] -> u_west_in.beat_data[10]$_DFF_P_/D
    hold   FF     clock  fabric_clk        15.0  u_ahb.ahb_hreadyout$_SDFF_PN1_/QN -> ...

Hold needs no repair in capture: its worst paths are those of func. ``make ir-peak IR_RUN=release-1.2``
on the same build, beside the sign-off, simulated the workload's search window on the routed netlist
and solved both nets at TT::

    ir_result: VDD 3.77 mV, 0.538% of 0.7 V, at u_core.u_result_buffer.g_bank\[0\].u_sram.u_macro ...
    ir_result: VSS 4.50 mV, 0.643% of 0.7 V, at clkbuf_leaf_33_core_clk_regs (94.50, 65.34) ...
    ir_result: PASS, both nets within 2.0%

CI and later commits
--------------------

``.ci/run`` on a clean clone of 0e5d5a0 with an empty HOME gave 10 passed, 0 failed in 786 s, and
again on e3ca94f, after the change below, in 726 s.

After the release, the cell-model preparation that the scan shift and the peak IR simulations shared
moved into ``scripts/cell_models.sh``, and the parasitic coverage test of the capture and worst-path
scripts into ``scripts/parasitic_coverage.tcl``. On the same layout ``make scan-shift`` (PASS in 62 s),
``make scan-shift-cut`` (fails as it must), ``make capture-timing`` (the same table), ``make tables``
and ``make ir-peak`` (3.77 and 4.50 mV again) gave the results above, and
``tests/cases/report_scripts.sh --with-layout`` passed with a new case, a netlist with a cell that no
library models.

Not checked
-----------

The DRC deck ran on sign-off's own draw of windows only; the twelve further draws of release 1.1 were
not repeated, because the layout is the same. The hand-off check's failing copies ran on the views of
the development tree's build, which hold the same layout, and not on the release build.
