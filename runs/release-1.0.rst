Run release-1.0: make signoff from a clean checkout
===================================================

``make signoff`` ran on a clean clone of commit 2281e3d with ``build/`` empty, as one command: the
flow to GDS (8 threads, detailed route 27 minutes), the whole sign-off (8 jobs), the register-file
port slack, the project's own checks on the routed layout, the IR drop map, the timing tables, the
hand-off views and their read-back. Two earlier clean runs decided the last fixes: release-attempt1
(see its record) and one at 2622057 that stopped in the tree step on ``replace_cell``, because with
both corners loaded the cell name matched two Liberty cells (STA-0116).

Every sign-off check passed except the record::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.000158, recorded as -0.028938 (within 0.0178)
    SIGNOFF FAIL mangrove_srch (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held run close4's figures, whose worst setup was the broken reset bound.
The figures were recorded again on the same build (``signoff run --record``) and the file committed.
The record run itself gave SIGNOFF PASS (28 passed, record not compared), and ``signoff run
signoff/mangrove_srch.toml --release`` on the same build then gave::

    SIGNOFF PASS mangrove_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 10.5 minutes. The project's own checks passed: all eight chains shift in order, the four-state run shows no unknown
control output, SLVT is 6.0% of 67,267 cells, and every hand-off view read back.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-24
     - release-1.0
   * - Setup, func SS
     - +16.2 ps
     - +0.2 ps (core_rst_n bound), +1.7 ps (finger filter register)
   * - Hold, func FF / shift SS on core_rst_n
     - +5.4 ps / -8.3 ps
     - +7.3 ps / +37.1 ps
   * - DRC markers beyond a stock block (49 windows)
     - 410
     - 0
   * - Slew, capacitance, clock slew at TT
     - pass, 41 ps
     - pass, 38.7 ps
   * - IR drop VDD / VSS at TT
     - 0.42% / 0.44%
     - 0.68% / 0.55%
   * - Hold buffers (tree step / global route)
     - 6,318 / 80
     - 1,593 / 26
   * - Placed cells, cell area, routed utilization
     - 71,905, 9,594 um2, 59.2%
     - 67,267, 9,258 um2, 57.6%
   * - Power on the workload at TT
     - 39.6 mW
     - 39.5 mW
   * - Register-file ports, worst setup at SS
     - +78.1 ps
     - +92.5 ps (rf_wr_data_0)

The reset bound and the shift hold on ``core_rst_n`` both pass, at +0.2 ps and +37.1 ps (SS), with
+22.2 ps of shift hold at FF. The functional bound is met with almost nothing to spare: the chain of a
BUFx12f port buffer and two BUFx2 delay cells took about 10 ps more than planned.

The run's timing tables are in ``doc/signoff_timing.rst`` and the specification's Sign-off results,
and the IR drop map in ``doc/ir_drop.png``. ``runs/release-1.0-routed.png`` is the routed layout.

Worst functional paths
----------------------

.. list-table:: The 10 worst setup paths in functional mode at SS, run release-1.0
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Cells
     - Start unit
     - End unit
     - Check
   * - 0.2
     - ``core_rst_n``
     - ``u_core_reset_sync.stage[0]$_DFF_P_``
     - 3
     - port
     - Reset synchronizers
     - max_delay
   * - 1.7
     - ``u_fingers.g_finger[0].u_finger.filter_code[0]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[0].u_finger.filter[21]$_SDFFE_PP0P_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 6.1
     - ``u_fingers.g_finger[0].u_finger.filter_code[0]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[0].u_finger.filter[23]$_SDFFE_PP0P_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 12.6
     - ``u_fingers.g_finger[3].u_finger.track_thresh[2]$_DFFE_PP_``
     - ``u_fingers.g_finger[3].u_finger.u_tracking.slip_count[13]$_SDFFE_PP0P_``
     - 20
     - Fingers
     - Fingers
     - core_clk
   * - 14.0
     - ``u_fingers.g_finger[0].u_finger.filter_code[0]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[0].u_finger.filter[11]$_SDFFE_PP0P_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 14.7
     - ``u_fingers.g_finger[1].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_qp[22]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
   * - 16.7
     - ``u_fingers.u_combiner.expected$_SDFFE_PP0P_``
     - ``u_fingers.u_combiner.pair_data[46]$_DFF_P_``
     - 24
     - Combiner
     - Combiner
     - core_clk
   * - 17.3
     - ``u_fingers.g_finger[3].u_finger.filter_code[1]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[3].u_finger.filter[11]$_SDFFE_PP0P_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 17.9
     - ``u_core.u_sequencer.ln_valid$_SDFFE_PN0P_``
     - ``u_core.u_sequencer.lane_cycles[31]$_SDFFE_PP0P_``
     - 20
     - Sequencer
     - Sequencer
     - core_clk
   * - 19.2
     - ``u_fingers.g_finger[1].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_qp[23]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
