Run release-1.4: both grades from a clean checkout
==================================================

Run release-1.4 is ``make signoff RUN_NAME=release-1.4`` on a clean clone of commit b111cea with
``build/`` empty, started at 16:37 and ended after 7,556 s. Before the 1.2 GHz grade's sign-off the
checkout was fast-forwarded to 4752f8d, which changes ``signoff/pending`` and run records only, so
that the grade's open items were listed when its sign-off read them.

The 1.125 GHz grade
-------------------

The base layout and its leakage recovery rebuilt byte for byte: ``6_final.v`` and ``6_final.def`` of
both variants equal run release-1.3b's. Both sign-offs passed with release 1.3's figures::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +0.158 ps at SS (``core_rst_n``), hold +7.3 and +10.7 ps at FF, power 39.469 and 38.775 mW.
The own checks on both layouts passed (slack policy on 149,027 endpoints, scan shift, SLVT share
2.3%, register-file ports +13.8 ps, IR at peak 0.538% VDD and 0.628% VSS, hand-off views read back).
``signoff run signoff/mangrove_srch_leakage.toml --release`` on the same build gave SIGNOFF PASS::

    SIGNOFF PASS mangrove_srch_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The constraints now take the core period from ``MANGROVE_CORE_PERIOD``. A base flow of commit
0242035 in a folder of its own gave the same netlists and DEF as release-1.3b, and sign-off's
constraints as read (``effective.sdc`` of func and shift at SS, TT and FF) were equal to
release-1.3b's, file for file.

The 1.2 GHz grade
-----------------

The grade's flow in this run was stopped after global route by a command that ended run 1200-b's
flow in the development build, because both were ``make grade-flow``. That made ``make signoff``
end with status 2 on this line::

    signoff: FAIL: the 1.2 GHz grade's flow stopped, see build/grade_flow.log

The flow was continued on the same build with ``make grade-flow`` (from its global-route database,
2,598 s), then ``make grade-signoff`` and ``make grade-checks RUN_NAME=release-1.4``. The layout's
clock-tree database equals run 1200-b's.

Sign-off of the grade::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 32 pins over; worst _088290_/A2 0.3338 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.023809 ns (at least 0), u_core.u_accumulate_1.magnitude_q_q[0]$_DFF_P_/QN to u_core.u_accumulate_1.energy_w[5]$_DFF_P_/D; 29 of 16517 endpoints miss, by 0.4281 ns in all
    FAIL  frozen       2 of 4 items passed
            fail pins: 57 changes: ahb_haddr[0] (was M5 182.496 104.946 182.52 105.03, is M5 198.624 104.946 198.648 105.03), ...
            fail pin_order: 9 changes: ...
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL mangrove_srch_1200 (not signed off): 26 passed; failed: frozen, electrical; open: slack, record

The 29 endpoints that miss setup are all energy registers of accumulate stages 1 and 2
(``runs/worst-paths-release-1.4-1200.txt``). The other 26 checks passed, among them bench (16 of 16 at 0.833 ns, latency 8, 64 hypotheses a
cycle), equiv and rtl on the patched RTL, mutants, gatesim, crossings, clocks, sdc, grid, ir, drc,
lvs and goals. The frozen check kept ports and outline; the AHB pins moved because the pin placer
chooses positions inside each region from the placement.

.. list-table:: The 1.2 GHz grade in run release-1.4
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - -23.8 / +137.4 / +194.2 ps
   * - Setup, shift SS
     - +452.0 ps
   * - Hold, func and shift, SS / TT / FF
     - +17.8 / +13.8 / +1.1 ps
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +30.4 ps and +13.7 ps (release 1.3: +0.2 and +22.2 ps at 888 ps)
   * - Clock latency and skew
     - 296 ps, 96 ps; port skew 54 ps
   * - Cells, cell area, utilization
     - 70,385 placed (65,918 synthesized), 9,509.6 um2
   * - SLVT share
     - 9.9% of 70,385 (``make vt-share``)
   * - Power on the workload at TT
     - 42.67 mW (macros 12.40 mW, leakage 0.93 mW)
   * - Static IR drop
     - 0.715% (5.0 mV), macro power 2.134 and 0.534 mW
   * - Register file ports, worst setup at SS
     - +62.5 ps
   * - Scan capture at 100 MHz
     - setup +628.9 ps SS; hold +17.8 ps SS, +1.1 ps FF

``signoff run signoff/mangrove_srch_1200.toml --release`` on the build ended with SIGNOFF FAIL
(678 s), since the release bars fail every open item.

The grade's own checks (``make grade-checks RUN_NAME=release-1.4`` on the same build) passed except
one: floorplan and scan targets (56.4% utilization, 8 of 8 chains with 8,066 scan flops), scan shift
of all eight chains, SLVT share 9.9%, capture timing, register-file ports (+62.5 ps), IR map and
tables, IR at peak activity (VDD 0.575%, VSS 0.626%), hand-off views read back in
``build/handoff_1200``, power split, the four-state run on the patched RTL, and the locked bench at
0.820 ns (12 runs, 64 hypotheses a cycle, latency 8). ``make grade-mutants`` failed::

    grade-mutants: FAIL: tests/cases/grade_1200_mutants/threshold_two.patch does not apply cleanly to build/grade_1200_rtl/rtl

Two mutant patches still carried the bridge patch's earlier comment as context, which a later commit
had reworded. With their context updated (commit after 6fba275) all five mutants were caught on the
same RTL, the last one only at 0.888 ns. ``make drc-draws`` with the grade's configuration then drew
seeds 1 to 12 on the same GDS: every draw passed with 0 markers beyond a stock block's, and together
with sign-off's draw they reached 190 of the die's 242 windows::

    drc_windows: 190 of 242 windows drawn (78.5%), 22 x 11 of 9.548 um
    drc_windows: PASS

