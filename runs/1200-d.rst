Run 1200-d: synthesis by module and the 1.125 GHz layout's pins
================================================================

Run 1200-d (commit 25f8f39, ``make grade-flow`` with 6 threads, then ``make grade-signoff``) is the
fourth closure attempt of the 1.2 GHz grade. Its cause came from the synthesized netlist of run
release-1.4, not from the layout.

Cause
-----

Timed on one clock at SS with no wires (``make synth-paths``, ``runs/1200-d-synth-paths.txt``), the
flat netlist of run release-1.4 already had its energy adds at 750.9 ps and 24 cells deep, and the
finger products at 752.5 ps. ABC maps the whole flat netlist for the delay of its one slowest path and then
recovers area on every other path up to that delay, so the adders came out as chains of MAJ and
AO21 cells that repair could only size and turn SLVT. Run 1200-a had lowered the period given to
ABC to 750 ps and got a byte-identical netlist, because the flow's ABC script sets no delay target.

Fix
---

- ``SYNTH_KEEP_MODULES`` keeps the four ``srch_accumulate``, the four ``fngr_finger`` and
  ``fngr_combiner`` as modules for the grade. ABC then maps each for its own slowest path. The
  slowest endpoint falls to 652.6 ps and the energy adds to 503.9 ps at 15 cells, for 70,704
  synthesized cells against 65,918 and 3.9% more cell area (11,708.6 against 11,267.5 um2).
  Cells in the kept modules are named with a slash after the module
  (``u_core.u_accumulate_0/energy_w[15]$_DFF_P_``), which the unit attribution reads as a level.
- ``flow/pins_1125.tcl``, written by ``make grade-pin-file`` from the 1.125 GHz layout's final
  database, places every pin. The pin placer then reports no pin left to place::

      Pin placement: every pin from /work/main/flow/pins_1125.tcl
      [INFO PPL-0002] Number of I/O             0

- ``set_max_fanout 32`` in the flow's constraints, against the 90-load net that broke the slew limit
  in run release-1.4. No net of the placed database had more than 32 loads.

Results
-------

The flow's repair met its 10 ps margin after the clock tree and ended at +6.3 ps after global route
with no overflow::

    final |       0 |     143 |       90 |      0 |    37 |    +0.1% |   10.033 |    -2215.0 |        0.0 |      0 | u_fingers.u_combiner/decide_part\[59\]$_DFFE_PP_/D
    final |       0 |     255 |      122 |      1 |    88 |    +0.1% |    6.283 |    -2232.7 |        0.0 |      1 | u_fingers.east_ind$_SDFFE_PN0P_/D

Sign-off passed every check but one::

    FAIL  clocks       14 of 16 items passed, 273 s
            fail slew/func/TT: 83.293 ps (at most 60), u_core_reset_status_sync.stage[0][0]$_DFF_P_/CLK; 1 of 8066 pins over
    SIGNOFF FAIL mangrove_srch_1200 (not signed off): 25 passed; failed: frozen, slack, clocks, electrical; open: record; not applicable: antenna, rebuilt, levels, faults

Frozen, slack and electrical failed only because their rows in ``signoff/pending`` no longer had
anything to cover (``nothing fails under the pending row``): the pins and their order equal the
1.125 GHz layout's, setup is met and no slew is over its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release-1.4
     - Run 1200-d
   * - Setup, func SS / TT / FF
     - -23.8 / +137.4 / +194.2 ps
     - +23.2 / +136.6 / +194.4 ps
   * - Setup, shift SS
     - +452.0 ps
     - +475.1 ps
   * - Hold, SS / FF
     - +17.8 / +1.1 ps
     - +13.9 / +6.2 ps
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +30.4 and +13.7 ps
     - +33.0 and +6.2 ps (synchronizer clocked 15.9 ps ahead of the mean)
   * - Frozen pins and order
     - 57 AHB pins moved, 9 reordered
     - equal
   * - Worst slew at FF
     - 333.8 ps against 320 ps
     - within the limit
   * - SLVT share
     - 9.9% of 70,385
     - 10.6% of 72,315 (``runs/1200-d-flavors.png``)
   * - Workload power at TT, IR drop
     - 42.67 mW, 0.715%
     - 42.56 mW, 0.715%

The clock pin that failed belongs to the first stage of the core-reset status synchronizer. The
placer had drawn that flop 113 um from its second stage, toward the core reset tree that feeds its
data input, and the tree builder left it on a leaf whose other loads sit beside the second stage.
``flow/pre_cts.tcl`` now places each synchronizer stage beside the stage that it feeds before the
clock tree is built, for the grade only. The data input of that stage has a bound of one core period
with more than 400 ps to spare. Run release-1.4b builds the grade with this step.

Not run on this layout: the grade's own checks, which run release-1.4b makes on its own layout.
