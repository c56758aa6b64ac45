Run close4: hold met everywhere, functional bound on the reset pin broken
=========================================================================

This run took the close1 placement through the tree with a 15 ps hold margin, 10 ps more hold
uncertainty on the SRAM clock pins in the flow, one BUFx2 in front of the first reset synchronizer
stage, and ``core_rst_n`` left out of the flow's setup repair. It ran to GDS (detailed route
30 minutes) and through the whole sign-off with ``--record`` (8 minutes at 12 jobs), so
``runs/signoff.csv`` holds its figures.

Hold
----

Every hold check passed in both modes at every corner. The SRAM inputs, which close1 missed by
0.8 ps, ended at +11.8 ps at FF, and the worst functional hold is +1.9 ps at FF on a core register.
``core_rst_n`` met shift hold by 62.0, 43.5 and 31.5 ps at SS, TT and FF. The flow added 1,586 hold
buffers in the tree step and 18 after global route, a quarter of route-24's 6,398.

The reset pin's hold came at a price. With its setup bound cut in the flow, hold repair in the tree
step downsized the port buffer from BUFx12f (SLVT) to BUFx2 and added a hold buffer ahead of it, and
the slower slew into the delay cell tripled that cell's delay::

    0.4440    0.7625 ^ input external delay
    0.0036    0.7661 ^ core_rst_n (in)
    0.0211    0.7871 ^ hold9943/Y (BUFx2_ASAP7_75t_L)
    0.0460    0.8331 ^ input60/Y (BUFx2_ASAP7_75t_L)
    0.0596    0.8928 ^ reset_delay_010363/Y (BUFx2_ASAP7_75t_L)
             -0.0289   slack (VIOLATED)

The path took 130 ps from the port against close1's 42 ps. Between close1 and close4 the window on
this path at SS stays about 35 ps wide (close1: +54.2 setup, -17.6 hold; close4: -28.9 setup,
+62.0 hold), and the FF hold needs about half the SS delay, so the path needs 24 to 54 ps more than
close1's at SS. The next layout leaves the pin out of both repairs and places two BUFx2 cells (LVT
and SLVT, about 40 ps at SS) behind a port buffer that repair may not touch. Note also that the name
given to ``insert_buffer`` gets a number appended, so the earlier ``set_dont_touch`` by name had
matched nothing (STA-0349); the script now takes the new cell from the net.

Slew
----

Seventeen input pins of one net with 80 loads, driven by a BUFx10 placed by the flow, ended at
330 ps against the Liberty limit of 320 ps at SS (37 pins at FF, up to 341 ps). Close1 passed the
same check. The flow now repairs slew to 10% below the limit (``SLEW_MARGIN``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - close1
     - close4
   * - Setup, func SS
     - +12.4 ps
     - -28.9 ps on core_rst_n, +12.6 ps on every other path
   * - Hold, func FF / shift SS (core_rst_n)
     - -0.8 ps / -17.6 ps
     - +1.9 ps / +62.0 ps
   * - Hold buffers, tree step / global route
     - 1,031 / 77
     - 1,586 / 18
   * - Placed cells, cell area, utilization
     - 66,718, 9,217 um2, 57.4%
     - 67,265, 9,257 um2, 57.6%
   * - Slew at SS
     - passed
     - 17 pins over, worst 330.5 ps (limit 320)
   * - IR drop VDD / VSS, DRC beyond a stock block
     - 0.68% / 0.49%, 0
     - 0.68% / 0.49%, 0
   * - Power, wire length
     - 39.5 mW, 303,312 um
     - 39.5 mW, 303,970 um

Worst functional paths
----------------------

.. list-table:: The 10 worst setup paths in functional mode at SS, run close4
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Cells
     - Start unit
     - End unit
     - Check
   * - -28.9
     - ``core_rst_n``
     - ``u_core_reset_sync.stage[0]$_DFF_P_``
     - 3
     - port
     - Reset synchronizers
     - max_delay
   * - 12.6
     - ``_122253_``
     - ``u_bridge_core.bridge_rdata[11]$_DFFE_PP_``
     - 10
     - unnamed
     - Bridge
     - core_clk
   * - 16.8
     - ``u_core.u_sequencer.lane_cycles[1]$_SDFFE_PP0P_``
     - ``u_core.u_sequencer.lane_cycles[31]$_SDFFE_PP0P_``
     - 20
     - Sequencer
     - Sequencer
     - core_clk
   * - 17.3
     - ``u_west_in.beat_data[4]$_DFF_P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.late_sum[22]$_DFFE_PP_``
     - 20
     - West input register
     - Fingers
     - core_clk
   * - 19.4
     - ``u_west_in.beat_data[4]$_DFF_P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.late_sum[23]$_DFFE_PP_``
     - 19
     - West input register
     - Fingers
     - core_clk
   * - 19.8
     - ``u_fingers.g_finger[2].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_data[46]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
   * - 20.2
     - ``u_core.u_accumulate_2.energy_q[1]$_SDFF_PP0_``
     - ``u_core.u_accumulate_2.energy_w[0]$_DFF_P_``
     - 20
     - Accumulate
     - Accumulate
     - core_clk
   * - 20.3
     - ``u_fingers.beat_prev[8]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[1].u_finger.u_tracking.late_sum[11]$_DFFE_PP_``
     - 22
     - Combiner
     - Fingers
     - core_clk
   * - 20.9
     - ``u_west_in.beat_data[4]$_DFF_P_``
     - ``u_fingers.g_finger[3].u_finger.u_tracking.late_sum[10]$_DFFE_PP_``
     - 22
     - West input register
     - Fingers
     - core_clk
   * - 21.0
     - ``u_fingers.beat_prev[1]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.early_sum[23]$_DFFE_PP_``
     - 21
     - Combiner
     - Fingers
     - core_clk

Timing by mode, corner and clock
--------------------------------

.. list-table:: Timing by mode, corner and clock, run close4
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Setup failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold failing
     - Endpoints setup/hold
   * - func
     - SS
     - core_clk
     - -28.9
     - -28.9
     - 1
     - +20.4
     - 0.0
     - 0
     - 15908/15905
   * - func
     - SS
     - fabric_clk
     - +425.2
     - 0.0
     - 0
     - +39.5
     - 0.0
     - 0
     - 272/265
   * - func
     - SS
     - unattributed: SRAM macro pins
     - +281.2
     - 0.0
     - 0
     - +68.1
     - 0.0
     - 0
     - 368/368
   * - func
     - SS
     - unattributed: clock-gate enables
     - +228.3
     - 0.0
     - 0
     - +152.3
     - 0.0
     - 0
     - 17/17
   * - func
     - TT
     - core_clk
     - +100.2
     - 0.0
     - 0
     - +12.9
     - 0.0
     - 0
     - 15908/15905
   * - func
     - TT
     - fabric_clk
     - +556.9
     - 0.0
     - 0
     - +22.9
     - 0.0
     - 0
     - 272/265
   * - func
     - TT
     - unattributed: SRAM macro pins
     - +440.1
     - 0.0
     - 0
     - +34.2
     - 0.0
     - 0
     - 368/368
   * - func
     - TT
     - unattributed: clock-gate enables
     - +404.9
     - 0.0
     - 0
     - +105.1
     - 0.0
     - 0
     - 17/17
   * - func
     - FF
     - core_clk
     - +171.9
     - 0.0
     - 0
     - +1.9
     - 0.0
     - 0
     - 15908/15905
   * - func
     - FF
     - fabric_clk
     - +628.1
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
     - 272/265
   * - func
     - FF
     - unattributed: SRAM macro pins
     - +522.9
     - 0.0
     - 0
     - +11.8
     - 0.0
     - 0
     - 368/368
   * - func
     - FF
     - unattributed: clock-gate enables
     - +495.6
     - 0.0
     - 0
     - +78.1
     - 0.0
     - 0
     - 17/17
   * - shift
     - SS
     - core_clk
     - +687.9
     - 0.0
     - 0
     - +20.4
     - 0.0
     - 0
     - 15908/15906
   * - shift
     - SS
     - fabric_clk
     - +460.0
     - 0.0
     - 0
     - +39.5
     - 0.0
     - 0
     - 271/265
   * - shift
     - SS
     - unattributed: SRAM macro pins
     - +9393.2
     - 0.0
     - 0
     - +68.1
     - 0.0
     - 0
     - 368/368
   * - shift
     - SS
     - unattributed: clock-gate enables
     - +9340.3
     - 0.0
     - 0
     - +152.3
     - 0.0
     - 0
     - 17/17
   * - shift
     - TT
     - core_clk
     - +750.9
     - 0.0
     - 0
     - +12.9
     - 0.0
     - 0
     - 15908/15906
   * - shift
     - TT
     - fabric_clk
     - +585.2
     - 0.0
     - 0
     - +22.9
     - 0.0
     - 0
     - 271/265
   * - shift
     - TT
     - unattributed: SRAM macro pins
     - +9552.1
     - 0.0
     - 0
     - +34.2
     - 0.0
     - 0
     - 368/368
   * - shift
     - TT
     - unattributed: clock-gate enables
     - +9516.9
     - 0.0
     - 0
     - +105.1
     - 0.0
     - 0
     - 17/17
   * - shift
     - FF
     - core_clk
     - +784.7
     - 0.0
     - 0
     - +1.9
     - 0.0
     - 0
     - 15908/15906
   * - shift
     - FF
     - fabric_clk
     - +654.9
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
     - 271/265
   * - shift
     - FF
     - unattributed: SRAM macro pins
     - +9634.9
     - 0.0
     - 0
     - +11.8
     - 0.0
     - 0
     - 368/368
   * - shift
     - FF
     - unattributed: clock-gate enables
     - +9613.0
     - 0.0
     - 0
     - +78.1
     - 0.0
     - 0
     - 17/17

Each endpoint is counted once per check with its worst slack, under the clock of the register it
ends on, including the bounded crossings and the core reset input, which end on registers of the
capturing clock. An output port is counted under the clock of its output delay. The sign-off data
gives no clock for the SRAM macro clock pins or the clock-gate cells, so their inputs have their
own lines.
