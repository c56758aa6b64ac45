Run release-1.4b: both grades signed off
========================================

Run release-1.4b is ``make signoff RUN_NAME=release-1.4b`` on a clean clone of commit 5cc3ea1 with
``build/`` empty, started at 22:32 and ended after 9,004 s. A first start on commit 6ba625d
was stopped after 33 minutes, when the 1.2 GHz grade's clock tree step failed (see The 1.2 GHz
grade). The figures of the 1.2 GHz grade were then recorded from this build, and
``signoff run signoff/mangrove_srch_1200.toml --release`` ran on it at commit 8c0c7a4, whose
changes to 5cc3ea1 are records, documents, ``runs/signoff.csv``, ``signoff/pending`` and the
peak-activity IR scripts.

The 1.125 GHz grade
-------------------

The base layout and its leakage recovery rebuilt byte for byte: ``6_final.v`` and ``6_final.def`` of
both variants equal run release-1.4's, and so release-1.3b's. Both sign-offs passed with release
1.3's figures::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +0.158 ps at SS (``core_rst_n``), hold +7.3 and +10.7 ps at FF, power 39.469 and 38.775 mW,
IR drop 0.678%. The own checks on both layouts passed as in release 1.3
(slack policy on 149,027 endpoints, scan shift, SLVT share 2.3%, register-file ports +13.8 ps, IR
at peak 0.538% VDD and 0.628% VSS, hand-off views read back).

The 1.2 GHz grade
-----------------

The grade is run 1200-d's flow with one step more: each synchronizer stage is placed beside the stage
that it feeds, and the placement is legalized, before the clock tree. The first start lacked the
legalization. There a stage of ``u_status_sync`` was left on another cell's site, the tree builder
left its clock pin unconnected, and the scan restitch stopped::

    Error: cts.tcl, 90 invalid command name "NULL"

With ``detailed_placement`` after the moves (commit 5cc3ea1) the clock tree stage completed, and
the flow's repair met its 10 ps margin after the tree and after global route, with no overflow::

    Reset entry: u_core_reset_sync.stage[0]$_DFF_P_ clocked -32.3 ps after the mean 333.3 ps, from clkbuf_2_2_0_core_clk_regs over clkbuf_reset_sync (BUFx12_ASAP7_75t_SL)
    final |       1 |     221 |      112 |      1 |   100 |    +0.1% |   10.146 |    -2205.4 |        0.0 |      0 | u_fingers.g_finger\[3\].u_finger/u_tracking.late_sum\[23\]$_DFFE_PP_/D

Its sign-off in ``make signoff`` passed every check and left the figures to be recorded::

    SIGNOFF OPEN mangrove_srch_1200 (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/mangrove_srch_1200.toml --record`` on the same build wrote them to
``runs/signoff.csv``::

    SIGNOFF PASS mangrove_srch_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the release bars passed on the same build, with ``signoff/pending`` empty::

    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: The 1.2 GHz grade in run release-1.4b
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - +21.3 / +137.2 / +193.6 ps
   * - Setup, shift SS
     - +467.9 ps
   * - Hold, func and shift, SS / TT / FF
     - +9.5 / +8.0 / +3.4 ps (``west_data[9]`` at FF)
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +33.5 ps and +13.1 ps, the synchronizer clocked 32.3 ps ahead of the mean
   * - Frozen ports, pins, pin order and outline against the 1.125 GHz layout
     - equal (4 of 4 items)
   * - Clock latency, skew, port skew, worst clock-pin slew at TT
     - 297 ps, 83 ps, 55 ps, 43.8 ps
   * - Cells, cell area
     - 72,282 placed (70,704 synthesized), 9,688.4 um2
   * - SLVT share
     - 10.6% of 72,282 (``make vt-share``), 7,626 SLVT and 64,656 LVT
   * - Power on the workload at TT
     - 42.54 mW (macros 12.40 mW, leakage 0.93 mW)
   * - Standard-cell leakage at TT and SS (``make power-split``)
     - 158.6 and 1,247.6 uW, 42% of it in the fingers
   * - Static IR drop on the workload, and at peak activity (VDD, VSS)
     - 0.787% (5.5 mV); 0.575%, 0.798%
   * - Register-file ports, worst setup at SS
     - +148.9 ps
   * - Scan capture at 100 MHz
     - setup +628.7 ps SS; hold +9.5 ps SS, +3.4 ps FF

The grade's own checks (``make grade-checks`` inside ``make signoff``) passed but one: floorplan
and scan targets (57.6% utilization against the allowed 52 to 59%, 8 of 8 chains with 8,066 scan
flops), scan shift of all eight chains, SLVT share, capture timing, register-file ports, IR map
and tables, hand-off views read back in ``build/handoff_1200``, power split, the four-state run on
the patched RTL, the locked bench at 0.820 ns (12 runs, 64 hypotheses a cycle, latency 8), the pin
file against the base layout, the bridge proof, and the six bridge mutants (all caught by the
proof, five by the bench). The drop at peak activity failed, because OpenSTA's SAIF reader stopped
on a net name with a slash, which the modules kept in synthesis leave in the flat netlist::

    [ERROR STA-0169] /work/release/build/ir_peak_1200/peak.saif line 10439,

``scripts/ir_saif_activity.py`` now turns the window's SAIF into a table of pin activity (commit
6d8a752). Run on this build, it set the activity on 99.5% of the pins and the drop passed::

    ir_result: VDD 4.02 mV, 0.575% of 0.7 V, at u_core.u_result_buffer.g_bank\[0\].u_sram.u_macro (201.66, 59.28), 158786 terminals
    ir_result: VSS 5.58 mV, 0.798% of 0.7 V, at clkbuf_4_1__f_core_clk_regs (94.99, 62.10), 158786 terminals
    ir_result: PASS, both nets within 2.0%

``make ir-peak`` at commit 8c0c7a4 on this build gave the same lines. The table path gives the SAIF
path's figures where both can run: on the leakage recovery's layout it read 0.538% VDD and 0.628% VSS,
as the SAIF did in this run. The grade's cells by flavor are in ``runs/release-1.4b-1200-flavors.png``.

The twelve further DRC draws on the grade's layout (``make drc-draws`` with the grade's configuration)
ran on the same build after ``make signoff``, outside it, as in run release-1.4. All twelve passed,
and with sign-off's own draw they reached 194 of the 242 windows::

    drc_windows: 194 of 242 windows drawn (80.2%), 22 x 11 of 9.548 um
    drc_windows: PASS

``make signoff`` ended with status 2, from that drop at peak activity.
