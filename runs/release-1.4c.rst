Run release-1.4c: release 1.4 from one clean make signoff
==========================================================

Run release-1.4c is ``make signoff RUN_NAME=release-1.4c`` on a clean clone of commit 5851ea4 with
``build/`` empty, started at 02:03 and ended after 9,156 s with status 0. It repeats run
release-1.4b with the peak-activity IR check that reads a table of net activity instead of the SAIF
(commit 6d8a752), which stopped that run's make command with status 2.

Results
-------

All three sign-offs passed inside the make command, and every own check of both grades passed::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ir_result: VDD 4.02 mV, 0.575% of 0.7 V, at u_core.u_result_buffer.g_bank\[0\].u_sram.u_macro (201.66, 59.28), 158786 terminals
    ir_result: VSS 5.58 mV, 0.798% of 0.7 V, at clkbuf_4_1__f_core_clk_regs (94.99, 62.10), 158786 terminals
    ir-peak: run release-1.4c passed

The 1.2 GHz grade's sign-off passes its record check inside the make command this time, because
``runs/signoff.csv`` holds the rows that run release-1.4b wrote. The ``--release`` runs on the same
build, at the same commit, gave::

    signoff run signoff/mangrove_srch_1200.toml --release --out build/signoff/release1200 -j 4
    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/mangrove_srch_leakage.toml --release --out build/signoff/release_leakage -j 4
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

``6_final.v`` and ``6_final.def`` of the base layout, the leakage recovery and the 1.2 GHz grade
equal run release-1.4b's byte for byte, and so do the base and leakage netlists of release 1.3
(run release-1.3b). The GDS streams of the three layouts differ only in the dates of their library
and structure records (BGNLIB, BGNSTR), and the 1.2 GHz grade's synthesized netlist only in its
source attributes, which name the build folder. Every figure of sign-off's
reports is therefore that of run release-1.4b, and so are those of the own checks.

.. list-table:: Release 1.4 in run release-1.4c
   :header-rows: 1

   * - Figure
     - 1.125 GHz (leakage recovery)
     - 1.2 GHz
   * - Setup, func SS
     - +0.158 ps (``core_rst_n``)
     - +21.3 ps
   * - Hold, FF
     - +10.7 ps
     - +3.4 ps (``west_data[9]``)
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +0.2 ps and +22.2 ps
     - +33.5 ps and +13.1 ps
   * - Power on the workload at TT
     - 38.775 mW
     - 42.54 mW
   * - Static IR drop, and at peak activity (VDD, VSS)
     - 0.678%; 0.538%, 0.628%
     - 0.787%; 0.575%, 0.798%
   * - SLVT share
     - 2.3%
     - 10.6% of 72,282
   * - Frozen items
     - 25 of 25, against release 1.2's database
     - 4 of 4 (ports, pins, pin order, outline), against release 1.3's

The twelve further DRC draws on the 1.2 GHz grade (``make drc-draws`` with the grade's
configuration, at 6 jobs) ran on the same build after the make command, in about 7 minutes each.
All twelve passed, and with sign-off's own draw they reached the same 194 of 242 windows as in run
release-1.4b::

    drc_windows: 194 of 242 windows drawn (80.2%), 22 x 11 of 9.548 um
    drc_windows: PASS

Nothing was skipped. The open items of release 1.4 stay as the README lists them. The thinnest
of them is the 1.2 GHz grade's hold at FF, +3.4 ps on ``west_data[9]``, although the flow repairs
hold to a margin of 15 ps. The flow times both corners in one session on estimated wires, while
sign-off times one corner at a time on extracted wires. That difference is the likely cause, but it
has not been measured on this path.
