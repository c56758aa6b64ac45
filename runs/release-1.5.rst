Run release-1.5: the status fix, both grades laid out again
===========================================================

Run release-1.5 is ``make signoff RUN_NAME=release-1.5`` on a clean clone of commit dd13ebe with
``build/`` empty, started at 13:51. The commit changes ``srch_core`` so that the completed search
count moves at the same edge as the readable bank and search busy, which makes a new synthesis of
both grades, and places the pins of both grades from release 1.3's pin file. The run was stopped
at 15:40, once the 1.125 GHz grade had failed sign-off on ``core_rst_n`` and the 1.2 GHz grade and
its checks had passed.

The 1.125 GHz grade
-------------------

The new placement and clock tree left the reset entry 10 ps short of its functional bound::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.010001 ns (at least 0), core_rst_n to u_core_reset_sync.stage[0]$_DFF_P_/D; 1 of 16511 endpoints miss, by 0.01 ns in all
    SIGNOFF FAIL mangrove_srch (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, record among them. The path kept the two delay cells of releases 1.0 to
1.4 in front of the synchronizer, which shift-mode hold at FF needs when the synchronizer is clocked
at the mean arrival. Placement had also left the synchronizer away from the port, behind a
placement buffer. The review of the speed grade (finding S1) predicted this: a new build puts the
same delay back, and the margin of +0.2 ps that releases 1.0 to 1.4 kept came from one layout.
The own checks of the base layout that ran before the stop passed (scan shift, four-state run, SLVT
share 6.0%, hand-off views read back).

The fix, in commit 60a7a94, gives the grade the 1.2 GHz grade's reset entry: the synchronizer beside
the port buffer on its own clock buffer, about 30 ps ahead of the mean register clock, and one SLVT
delay cell. The clock tree and global route of the fixed flow on this run's placement, timed with
the sign-off constraints on global-route wires, gave:

.. list-table:: ``core_rst_n`` on this run's placement
   :header-rows: 1

   * - Reset entry
     - Func setup at SS
     - Shift hold at FF
   * - Two delay cells, no lead (global route)
     - -84.7 ps
     - not timed
   * - Two delay cells, no lead (sign-off)
     - -10.0 ps
     - passed
   * - One SLVT cell, 20.7 ps lead (global route)
     - +8.7 ps
     - +7.6 ps

The global-route figure of the old entry is far below sign-off's because the wire from the port to
the synchronizer was long, so the two new figures are estimates only. Run release-1.5b signs off
the fixed flow.

The 1.2 GHz grade
-----------------

The grade's settings were not changed, and its layout passed::

    SIGNOFF PASS mangrove_srch_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

All its own checks passed: floorplan (utilization 57.6%), scan shift of the eight chains, SLVT share
10.5% of 71,986 cells, capture timing, hand-off views, four-state run, the bench at 0.820 ns, the pin
file against the base layout, the bridge proof, the grade's mutants and the drop at peak activity.

Register-file ports
-------------------

The port report as it stood at dd13ebe took the worst path through the nets named
``u_core.rf_wr_data_<l>``, which also feed the peak sorter, and found 44 of the 46 nets of
``rf_wr_data_0`` in the base layout::

    port                    bits   slack/ps  worst endpoint
    rf_wr_data_0              44       96.0  u_core.u_peak_sorter.take_ahead[0][1]$_DFF_P_/D

Global placement removes the buffers that synthesis put on some port nets
(``[INFO RSZ-0026] Removed 4740 buffers``), and the merged nets take their drivers' names, so
bits 33 and 35 of that port had no net of their own after placement. No bit was removed by synthesis:
every bank holds 276 entry registers, 6 rows of 46 bits. The report of commit c40bcc0 times each bit
from the accumulate stage into the entry registers and out of them again. On this run's routed 1.2 GHz
layout it gives::

    rf_wr_data_0      46      450.4  [32]      u_core.u_accumulate_0/energy_w[4]$_DFF_P_/QN -> u_core.u_bank_0.entry[124]$_DFFE_PP_/D
    rf_rd_data_1      46      516.5  [14]      u_core.u_bank_1.entry[60]$_DFFE_PP_/QN -> u_core.u_accumulate_1/entry_q[14]$_DFF_P_/D
    rf_port_slack: worst register file port slack at slow is 450.4 ps (rf_wr_data_0), 368 of 368 bits timed

The old report's +57.8 ps on that layout was the peak sorter's compare. Its read figures were those
of the bank's row select, which runs from the bank's row register through the read multiplexer into
the accumulate stage, as the old endpoints show. The report now times the row selects on lines of
their own (commit 73f1c53)::

    rf_rd_data_0 row select       209.9  u_core.u_bank_0.rd_row[1]$_DFF_P_/QN -> u_core.u_accumulate_0/entry_q[24]$_DFF_P_/D
