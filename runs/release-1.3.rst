Run release-1.3: the leakage recovery and the release
=====================================================

``make signoff RUN_NAME=release-1.3`` ran on a clean clone of commit 5b496a8 with ``build/`` empty,
as one command. It built release 1.2's layout and signed it off, ran the leakage recovery on it
(``make eco-leakage``), and signed off the recovery's layout with its own configuration
(``signoff/mangrove_srch_leakage.toml``, the same locked limits and a ``[frozen]`` table against the
base layout's final database), with the project's checks on both layouts. Both sign-offs passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 124 s
    PASS  frozen       25 of 25 items passed, 170 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=38.775 period_ns=0.888 setup_slack_ns=0.000158 hold_slack_ns=0.010718 ...
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mangrove_srch_leakage.toml --release`` on the same build then gave the same
verdict in 747 s::

    signoff 1.6d: mangrove_srch_leakage (block, asap7); logs in .../build/signoff/release
    figures: bench_chip_hypotheses_per_cycle=64 bench_symbol_latency_cycles=8 synth_cells=65895
    die_area_um2=22063 core_area_um2=21387 cell_area_um2=9257.7 wire_length_um=3.0443e+05
    power_mw=38.775 period_ns=0.888 setup_slack_ns=0.000158 hold_slack_ns=0.010718
    timed_endpoints=33129 exceptions=8 excepted_endpoints=384 max_delays_ns=0.888
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The command ended with exit status 2 after 7,636 s, on one step of the base layout's own checks:
``make ir-map`` was to draw the base layout's IR map into ``build/tables``, which ``make tables``
makes only afterwards, so the drawing stopped with ``FileNotFoundError`` and the base layout's timing
tables were not written in that step. Every other step passed. Commit c396f2c makes the folder first.
The two steps were then run on the same build from the release clone (``mkdir -p build/tables``,
``make ir-map tables IR_MAP_PNG=build/tables/ir_drop.png RUN_NAME=release-1.3``) and passed.

Base layout
-----------

The flow rebuilt release 1.2's layout: the routed netlist and the DEF are byte for byte those of run
release-1.2, and the sign-off figures are equal in every digit (``setup_slack_ns=0.000158
hold_slack_ns=0.007297 power_mw=39.469``). Its checks in the same command::

    rf_wr_data_0              45       92.5  u_core.u_peak_sorter.take_ahead[0][0]$_DFF_P_/D
    scan_shift: PASS in 86 s
    vt_share: PASS: SLVT is 6.0% of 67267 standard cells, limit 35%
    capture_timing: every section met
    proof weight on seed2_m107_weighted_sum_load.patch: PROVED, outputs equal (59 s)
    proof pn_jump on seed2_m005_jump_rounds.patch: PROVED, outputs equal (216 s)
    proof bus on seed2_m028_fabric_reset_core.patch: PROVED, outputs equal (34 s)
    handoff-check: PASS: every view read back

Leakage recovery
----------------

The swap step took the 65,041 candidates in rank order in 1,146 s at 4 threads, in 1,501 timed
groups, and kept 48,633 swaps (46,138 LVT to RVT, 1,552 SLVT to RVT, 943 SLVT to LVT). 200 single
swaps were undone and 10,937 candidates were passed over on their slack, which left 9,743 logic
cells at their base flavor without a trial and 140 after one. The repairs in shift, capture and func undid nothing in
their first round. The swap list, the routed netlist and the DEF are byte for byte those of the
development run leakage-2, whose sign-off recorded the figures that this run's record check met, and
KLayout's layout comparison finds the two GDS files equal (they differ only in their time stamps).

Checks on the recovery's layout::

    slack_policy: PASS 9 tables, 149027 endpoints at or above min(base, 10.000 ps)
    scan_shift: PASS
    vt_share: PASS: SLVT is 2.3% of 67267 standard cells, limit 35%
    capture_timing: every section met
    rf_port_slack: worst register file port slack at slow is 13.8 ps
    handoff-check: PASS: every view read back
    ir_result: VDD 3.77 mV, 0.538% of 0.7 V; VSS 4.39 mV, 0.628% of 0.7 V (peak activity)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - SLVT, LVT, RVT cells
     - 4,066, 63,201, 0
     - 1,571, 18,006, 47,690
   * - Standard-cell leakage at TT, SS, FF (uW)
     - 120.5, 1,013.8, 69.8
     - 54.7, 480.2, 33.1
   * - Workload power at TT (mW)
     - 39.469
     - 38.775
   * - Setup, func SS: core_clk, fabric_clk (ps)
     - +0.2, +414.0
     - +0.2, +294.5
   * - Hold, func FF: core_clk, fabric_clk (ps)
     - +7.3, +15.0
     - +10.7, +14.9
   * - Worst register-file port (ps)
     - +92.5
     - +13.8
   * - IR drop at TT, workload: VDD, VSS
     - 0.68%, 0.55%
     - 0.68%, 0.55%

DRC on further draws
--------------------

The implant layers change in most windows, so the twelve further draws of release 1.1 were repeated
on the recovery's GDS (``make drc-draws DRC_CONFIG=signoff/mangrove_srch_leakage.toml
DRC_FULL=build/signoff/leakage DRC_PREFIX=build/signoff/leakage-drc-seed``, seeds 1 to 12, on the
layout of run leakage-2, whose GDS equals this run's). Every draw passed with no
marker beyond a stock block's, and together with sign-off's own draw they reached 191 of the 242
windows, the same as on release 1.1's layout::

    leakage                  pass            0       49    49
    leakage-drc-seed-1       pass            0       49    37
    ...
    leakage-drc-seed-12      pass            0       49     0
    drc_windows: 191 of 242 windows drawn (78.9%), 22 x 11 of 9.548 um

The deck's only threshold rule forbids overlapping flavors. A swap keeps each cell's implant inside
its own outline, so no narrow island can arise, and none of the draws found one.

CI and later commits
--------------------

``.ci/run`` on a clean clone with an empty HOME gave 10 passed, 0 failed on 8d3e49f (the record's
commit, 923 s) and on 00d7202 (892 s). Commit 00d7202 moved the failure, setting and file procedures
that six Tcl checks repeated into ``scripts/script_setup.tcl``, and the picture frame of the two
layout views into one class. On the same layouts, every failing case of those checks failed again with
its own message (``make eco-leakage-failing``, ``power-split-failing``, ``endpoint-tables-failing``,
``capture-timing-failing``, ``flavor-pictures-failing``), ``make vt-left`` wrote the same table, and
the floorplan and flavor pictures came out byte for byte the same.

Run release-1.3b: the same command on the final commit
-------------------------------------------------------

``make signoff RUN_NAME=release-1.3b`` on a clean clone of 00d7202 with ``build/`` empty, which holds
the IR map fix and the shared procedures, ended with exit status 0 after 7,750 s. Both sign-offs gave
SIGNOFF PASS as above, every own check of both layouts passed, the base layout's IR map and tables
were drawn in the command, and the swap list and the ECO's DEF are byte for byte those of run
release-1.3::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    slack_policy: PASS 9 tables, 149027 endpoints at or above min(base, 10.000 ps)
    ir_result: PASS, both nets within 2.0%
    handoff-check: PASS: every view read back

``signoff run signoff/mangrove_srch_leakage.toml --release`` on that build then gave SIGNOFF PASS in
681 s::

    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

* 51 of the 242 windows, most of them over the sample banks, were reached by no DRC draw.
* The flops kept their flavor; the 4,865 of them with more than 100 ps of setup slack hold about
  12.7 uW of the remaining leakage at TT (Liberty means).
