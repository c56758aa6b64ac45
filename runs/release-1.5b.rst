Run release-1.5b: release 1.5 from one clean make signoff
=========================================================

Run release-1.5b is ``make signoff RUN_NAME=release-1.5b`` on a clean clone of commit 60a7a94 with
``build/`` empty, started at 15:43 and ended after 10,394 s with status 0. It repeats run release-1.5
with the 1.125 GHz grade's reset synchronizer clocked from an early branch and one delay cell, as in
the 1.2 GHz grade. Both grades carry the status fix of commit dd13ebe and take their pins from
release 1.3's pin file.

Results
-------

All three sign-offs passed inside the make command, record included, and every own check of both
grades passed::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    slack_policy: PASS 9 tables, 149009 endpoints at or above min(base, 10.000 ps)
    vt_share: PASS: SLVT is 2.5% of 67717 standard cells, limit 35%
    ir_result: VSS 4.86 mV, 0.694% of 0.7 V, at clkbuf_3_3__f_u_core.u_window.clk (67.77, 58.86), 152106 terminals
    ir-peak: run release-1.5b passed

The ``--release`` runs on the same build, at the same commit, gave::

    signoff run signoff/mangrove_srch_leakage.toml --release --out build/signoff/release_leakage -j 6
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/mangrove_srch_1200.toml --release --out build/signoff/release1200 -j 6
    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.2 GHz grade's ``6_final.v`` and ``6_final.def`` equal run release-1.5's byte for byte, since
its settings did not change. The 1.125 GHz base layout equals that of a flow run of the same commit
from run release-1.5's placement in a folder of its own, whose sign-off slack check had passed before
this run reached its own.

.. list-table:: Release 1.5 in run release-1.5b
   :header-rows: 1

   * - Figure
     - 1.125 GHz (leakage recovery)
     - 1.2 GHz
   * - Setup, func SS
     - +10.6 ps (finger 3's weight engine; base layout +11.6 ps)
     - +23.7 ps (``east_ind``)
   * - Hold, FF
     - +11.3 ps (``core_rst_n`` in shift; base layout +8.1 ps on ``west_data[11]``)
     - +3.3 ps (``west_data[13]``)
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +69.9 ps and +11.3 ps
     - +42.1 ps and +6.5 ps
   * - Power on the workload at TT
     - 39.015 mW (base layout 39.709 mW)
     - 42.59 mW
   * - Static IR drop, and at peak activity (VDD, VSS)
     - 0.678%; 0.538%, 0.694%
     - 0.750%; 0.575%, 0.757%
   * - SLVT share
     - 2.5% of 67,717 (base layout 6.0%)
     - 10.5% of 71,986
   * - Leakage recovery
     - 48,741 swaps, standard-cell leakage 121.4 to 56.7 uW at TT
     - 
   * - Frozen items
     - 25 of 25, against the base layout of this run
     - 4 of 4 (ports, pins, pin order, outline), against the 1.125 GHz base layout of this run
   * - DRC windows drawn by sign-off
     - 49 of 242
     - 49 of 242

Reset entry
-----------

The tree step clocked the 1.125 GHz grade's synchronizer 20.7 ps ahead of the mean register clock::

    Reset entry: u_core_reset_sync.stage[0]$_DFF_P_ clocked -20.7 ps after the mean 320.7 ps, from clkbuf_3_1_0_core_clk_regs over clkbuf_reset_sync (BUFx12_ASAP7_75t_SL)
    Reset delay: BUFx2_ASAP7_75t_SL after input60, in front of u_core_reset_sync.stage[0]$_DFF_P_/D

.. list-table:: ``core_rst_n`` of the 1.125 GHz grade, from the endpoint tables
   :header-rows: 1

   * - Run
     - Reset entry
     - Func setup at SS
     - Shift hold at FF
   * - release-1.4c
     - two delay cells, no lead
     - +0.2 ps
     - +22.2 ps
   * - release-1.5
     - two delay cells, no lead
     - -10.0 ps
     - passed
   * - release-1.5b
     - one SLVT cell, 20.7 ps lead
     - +69.9 ps
     - +11.3 ps

The 1.2 GHz grade's entry landed 17.0 ps ahead of the mean at the tree step, against 32.3 ps in run
release-1.4b, and its shift hold at FF is +6.5 ps (+13.1 ps in release 1.4).

Register-file ports
-------------------

The make command ran the port report of commit c40bcc0, which has no row-select lines. The report
of commit 73f1c53 ran afterwards on the same routed databases; its output is in
``runs/rf-ports-release-1.5b.txt``::

    Layout leakage:
    rf_wr_data_0      46      398.6  [34]      u_core.u_accumulate_0.energy_w[6]$_DFF_P_/QN -> u_core.u_bank_0.entry[34]$_DFFE_PP_/D
    rf_rd_data_3 row select        84.3  u_core.u_bank_3.rd_row[1]$_DFF_P_/QN -> u_core.u_accumulate_3.entry_q[14]$_DFF_P_/D
    rf_port_slack: worst register file port slack at slow is 398.6 ps (rf_wr_data_0), 368 of 368 bits timed

All 368 bits are timed in each of the three layouts. On the base layout the ports' worst is +488.8 ps
and the row selects' +221.5 ps; the leakage recovery took the row select of bank 3 to +84.3 ps,
above the policy's floor of 10 ps. The 1.2 GHz grade has +450.4 ps and +209.9 ps.

Further DRC draws
-----------------

After the make command, ``make drc-draws`` ran the deck on twelve further draws (``--seed 1`` to
``12``) of the leakage recovery's layout and of the 1.2 GHz grade, on the same build at commit
de95111, the two sets side by side at 7 jobs each and about 5 minutes a draw. Every draw passed with
no marker beyond a stock block's classes. With sign-off's own draw they reached 194 windows of the
leakage recovery and 196 of the 1.2 GHz grade::

    leakage-drc-seed-1       pass            0       49    38
    leakage-drc-seed-12      pass            0       49     0
    drc_windows: 194 of 242 windows drawn (80.2%), 22 x 11 of 9.548 um
    drc_windows: PASS
    grade1200-drc-seed-1     pass            0       49    39
    grade1200-drc-seed-12    pass            0       49     0
    drc_windows: 196 of 242 windows drawn (81.0%), 22 x 11 of 9.548 um
    drc_windows: PASS

The windows never drawn lie mostly in the north-west, over the sample banks. The
base layout, whose routing the leakage recovery keeps, had no draws beyond sign-off's.

What was not run
----------------

The deck did not run on 48 windows of the leakage recovery's layout and 46 of the 1.2 GHz grade's.
The floorplan picture ``doc/layout.png`` was drawn from this run's placed database of
the 1.125 GHz grade, and ``doc/ir_drop.png`` is the leakage recovery's map from ``make ir-map``.
