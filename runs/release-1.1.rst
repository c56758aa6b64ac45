Run release-1.1: one make signoff from a clean checkout
=======================================================

``make signoff RUN_NAME=release-1.1`` ran on a clean clone of commit 69146f4 with ``build/`` empty,
as one command and with no stage run by hand. It built the layout (8 threads), ran the whole
sign-off (8 jobs), the register-file port slack, the project's own checks on the routed layout, the
IR drop map, the timing tables, the hand-off views and their read-back, and ended with exit status 0
after 3,960 s. The sign-off in it compared its figures with ``runs/signoff.csv`` as recorded from run
release-1.0, and passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/mangrove_srch.toml --release`` on the same build then gave the same verdict in
582 s::

    figures: bench_chip_hypotheses_per_cycle=64 bench_symbol_latency_cycles=8 synth_cells=65895
    die_area_um2=22063 core_area_um2=21387 cell_area_um2=9257.7 wire_length_um=3.0443e+05
    power_mw=39.469 period_ns=0.888 setup_slack_ns=0.000158 hold_slack_ns=0.007297
    timed_endpoints=33129 exceptions=8 excepted_endpoints=384 max_delays_ns=0.888
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first run in which ``make signoff`` itself gives SIGNOFF PASS. Run release-1.0 had failed
the record check alone, because the figures on file were still run close4's.

Same layout as release-1.0
--------------------------

Between 2281e3d (release-1.0) and 69146f4 only records and documents changed, and the flow runs at
a fixed thread count, so the run rebuilt release-1.0's layout. The netlist, the abstract, the mode
and corner SDC files, the Liberty models and the chain listing are byte for byte the same as
release-1.0's. The SPEF files differ only in their ``*DATE`` line and the GDS only in its time
stamps (990 bytes). Every figure of ``runs/release-1.0.rst`` therefore stands for this run as well.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release-1.1
   * - Setup, func SS
     - +0.2 ps (``core_rst_n`` bound), +1.7 ps (finger filter register)
   * - Hold, func FF / shift SS on ``core_rst_n``
     - +7.3 ps / +37.1 ps
   * - DRC markers beyond a stock block
     - 0 in the 49 windows drawn (see DRC on other draws)
   * - IR drop VDD / VSS at TT
     - 0.68% / 0.55% (4.75 and 3.88 mV, estimate)
   * - Placed cells, cell area
     - 67,267, 9,258 um2
   * - Power on the workload at TT
     - 39.5 mW
   * - Register-file ports, worst setup at SS
     - +92.5 ps (``rf_wr_data_0``)
   * - SLVT share
     - 6.0% of 67,267 cells

The project's own checks passed in the same command: ``scan_shift: PASS in 64 s`` (all eight chains
of the routed netlist), ``XCHECK PASS`` on the RTL and the netlist, ``vt_share: PASS: SLVT is 6.0% of
67267 standard cells, limit 35%``, ``check_floorplan`` on every item, and ``handoff-check: PASS:
every view read back``. The floorplan picture ``doc/layout.png`` was drawn again from this run's
placed database and differs from release-1.0's in its title only.

Per-corner constraints read back
--------------------------------

The hand-off check of 69146f4 did not read the per-corner SDC files. From 8c7b033 on it times each
timing model in the wrapper with the per-corner file of its mode and corner, which must name only
ports and clocks and give every port a minimum and a maximum delay. ``make handoff-check
handoff-check-failing`` at that commit on this run's views passed, and failed on each spoiled copy as
it must, the new one included::

    mangrove_srch_func_ss.sdc          43435  corner_func_ss                   PASS
    mangrove_srch_shift_ff.sdc         43253  corner_shift_ff                  PASS
    handoff-check: FAIL corner_func_ss: 16 port delays missing, such as {west_data[15] -min} ...
    handoff-check-corner-min: the check failed on the corner SDC without minimum delays, as it must

With the per-corner files, the models' slack differs from the block's by -22.5 to +28.4 ps in setup
and -10.2 to +64.5 ps in hold, outside ``core_rst_n`` in func. The same read-back shows that the mode
files, whose reference register is chosen for SS and FF together, put ``core_rst_n`` at -1.5 ps at
func SS, against +0.2 ps in sign-off, because that register's clock arrives 1.7 ps after the SS mean.
``doc/integration.rst`` gives both to the chip's integrator.

DRC on other draws
------------------

The DRC deck runs on a draw of the die's 10 um windows, 49 of 242 here. ``signoff run --only drc
--seed N`` draws others, so the release build was checked again with seeds 1 to 12, two runs of
7 jobs at a time, and ``scripts/drc_windows.py`` counted the windows that the draws covered between
them.

Each run drew 49 windows and found no marker beyond a stock block's. Between them the thirteen
draws (the sign-off's own and seeds 1 to 12) reached 191 of the 242 windows, and the last seed added
none::

    Run                      Verdict   Markers  Windows   New
    full                     pass            0       49    49
    drc-seed-1               pass            0       49    37
    drc-seed-2               pass            0       49    21
    drc-seed-3               pass            0       49    19
    drc-seed-4               pass            0       49    17
    drc-seed-5               pass            0       49    10
    drc-seed-6               pass            0       49     9
    drc-seed-7               pass            0       49     9
    drc-seed-8               pass            0       49     7
    drc-seed-9               pass            0       49     5
    drc-seed-10              pass            0       49     2
    drc-seed-11              pass            0       49     6
    drc-seed-12              pass            0       49     0

    drc_windows: 191 of 242 windows drawn (78.9%), 22 x 11 of 9.548 um
      ..........###########.
      .......#.############.
      .........############.
      .........############.
      .#..###...###########.
      .#####################
      .#####################
      ####################.#
      ######################
      ######################
      .#####################
    drc_windows: PASS

In the map north is at the top and ``#`` is a window that a draw reached. The 51 windows that no draw
reached lie almost all over the four sample banks in the north-west (the SRAMs are black boxes to
the deck) and at the east edge north of the result banks, with four more scattered ones. ``make
drc-draws`` repeats these runs after ``make signoff``.

Repeated at fdd6322
-------------------

After the per-corner read-back, the DRC draws, the new ``reset_random`` step and the ``stages``
setting of the crossing entries had landed, ``make signoff RUN_NAME=release-1.1-recheck`` ran once
more on a clean clone of fdd6322. It ended with exit status 0 after 4,073 s, and ``--release`` on
that build gave SIGNOFF PASS in 641 s::

    PASS  crossings    7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 601 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off check passed with its four new corner sessions, and the netlist, abstract, SDC files,
models and chain listing are again identical to release-1.1's, so the layout is the same.

Not checked
-----------

* 51 of the 242 windows were reached by no DRC draw, most of them over the sample banks, where the
  grid's M5 straps and stacked vias cross the macros.
* No DRC or LVS ran with the SRAM layouts merged, and the IR drop leaves out the package.
* The thin setup margins stand: +0.2 ps on ``core_rst_n`` into the reset synchronizer and +1.7 ps
  on a finger's filter register at SS.
