Run close1: narrow M8 straps, leaf-ordered chains and a 10 ps hold margin
=========================================================================

This run rebuilt the layout from the floorplan with four changes against route-24, all from the
route-24 sign-off: the outline fixed at 210.06 x 105.03 um in ``flow/config.mk``, M8 straps of
0.544 um with six-cut stacks from M5 (``flow/pdn.tcl``), the scan chains ordered by clock leaf after
the tree (``flow/scan_restitch.tcl``), and a hold margin of 10 ps in place of 20. It ran to GDS
(``make flow-gds FLOW_VARIANT=close1``, 8 threads, detailed route 33 minutes) and through the whole
sign-off (``signoff run signoff/mangrove_srch.toml -D variant=close1``, 13 minutes at 6 jobs).

The first tree step stopped in the new chain script::

    Error: cts.tcl, 90 Scan restitch: the last stage of chain 0 no longer drives scan_out[0]

``scan_out`` is driven through its port buffer, not by the last stage's QN net. The script now
leaves the last stage's path alone and finds each chain's head behind the ``scan_in`` port buffer.

Power grid
----------

Sign-off's deck found no M6.W.2 and no V7.M7.EN.1 marker in its 49 windows, against 336 and 74 on
route-24. Before the rebuild, the grid alone (built by ``flow/pdn.tcl`` on the route-24 floorplan,
streamed with KLayout and run through the kit's deck) gave 1,402 M6.W.2 markers with the old straps
and none with the new ones. V7.M7.EN.1 did not show on the grid alone with either grid, so its fix
was judged from the geometry: with 1.6 um straps the V7 column ran to the end of its M7 pad, and six
cuts in a 0.544 um strap leave 11 nm at both ends. The drop rose from 0.42% to 0.68% on VDD.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-24
     - close1
   * - M6.W.2 / V7.M7.EN.1 markers
     - 336 / 74
     - 0 / 0
   * - Markers in rules that stock blocks break too (not judged)
     - 26,548
     - 17,835
   * - IR drop VDD / VSS at TT
     - 0.42% / 0.44%
     - 0.68% / 0.49% (4.75 mV at result bank 1)

Hold population
---------------

On route-24, 3,954 of the 4,810 hold-buffer chains fed scan inputs only, 264 fed scan inputs and
logic, and 71 fed functional data pins (``scripts/hold_population.tcl``). A QN-to-SI link has no
logic: the launching flop's clock-to-QN at FF (about 29 ps) less the SI hold time (up to 12 ps) and
the 8 ps hold uncertainty leaves about 10 ps, and the location stitch hung 3,875 of the links on
two different leaf buffers, whose skew and derated branches take more than that. The 20 ps margin
then buffered almost every link. Ordering each chain by leaf left 960 links between leaves, and the
tree step found 601 hold violations in place of 8,344.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-24
     - close1
   * - Chain links between leaf buffers
     - 3,875
     - 960
   * - Hold buffers, tree step / global route
     - 6,318 / 80
     - 1,031 / 77
   * - Hold-buffer chains feeding SI only / SI and logic / logic / macros / D
     - 3,954 / 264 / 418 / 103 / 71
     - 186 / 4 / 276 / 91 / 1
   * - Placed cells, cell area
     - 71,905, 9,594 um2
     - 66,718, 9,217 um2
   * - Utilization, routed
     - 59.2%
     - 57.4%

Timing
------

Setup is met at SS in both modes (+12.4 ps func, worst path in the fingers' code tracking). Hold
misses in three places. In func at FF, two sample-bank address pins (``addr_in[3]`` of banks 0 and 1,
-0.8 and -0.3 ps) and one west input register (``west_data[10]``, -0.1 ps): the flow had repaired
them to its 10 ps margin at global route, and routing took the rest. In scan shift, ``core_rst_n``
into the first reset synchronizer stage misses by 17.6 ps at SS, 12.5 at TT and 12.8 at FF: repair
stopped on it (RSZ-0064), because the flow also holds that pin to the functional 888 ps bound, where
the placement estimate left 5 ps of setup. Sign-off gives that path 54.2 ps of functional setup.

The fixes that followed: a 15 ps hold margin and 10 ps more for the SRAM inputs in the flow, and two
delay cells (BUFx2, LVT and SLVT) in front of the synchronizer after the tree, aimed at about 40 ps
at SS and 22 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-24
     - close1
   * - Setup, func SS
     - +16.2 ps
     - +12.4 ps
   * - Hold, func FF
     - +5.4 ps
     - -0.8 ps (3 endpoints)
   * - Hold, shift SS / TT / FF (core_rst_n)
     - -8.3 / -2.2 / -0.6 ps
     - -17.6 / -12.5 / -12.8 ps
   * - Clock slew at TT, port register skew at SS
     - 41 ps, 11.9 ps
     - 46.7 ps, 11.8 ps
   * - Power on the workload at TT
     - 39.6 mW
     - 39.5 mW
   * - Global route usage M2 / M3, overflow
     - 41.9% / 31.2%, 0
     - 42.7% / 32.8%, 0
   * - Detailed route, violations by iteration
     - 17,619 first, 0 after six
     - 17,993, 1,591, 810, 11, 1, 1, 0

Every other check passed: LVS, equivalence, crossings, gate simulation, power, IR, clocks,
routing and the bench.

Worst functional paths
----------------------

.. list-table:: The 10 worst setup paths in functional mode at SS, run close1
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Cells
     - Start unit
     - End unit
     - Check
   * - 12.4
     - ``u_fingers.g_finger[0].u_finger.u_tracking.loop_sum[1]$_SDFFE_PP0P_``
     - ``u_fingers.g_finger[0].u_finger.u_tracking.slip_count[10]$_SDFFE_PP0P_``
     - 23
     - Fingers
     - Fingers
     - core_clk
   * - 17.5
     - ``u_core.u_sequencer.lane_cycles[1]$_SDFFE_PP0P_``
     - ``u_core.u_sequencer.lane_cycles[31]$_SDFFE_PP0P_``
     - 20
     - Sequencer
     - Sequencer
     - core_clk
   * - 17.5
     - ``u_core.u_accumulate_2.energy_q[1]$_SDFF_PP0_``
     - ``u_core.u_accumulate_2.energy_w[0]$_DFF_P_``
     - 20
     - Accumulate
     - Accumulate
     - core_clk
   * - 18.8
     - ``u_west_in.beat_data[4]$_DFF_P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.late_sum[22]$_DFFE_PP_``
     - 20
     - West input register
     - Fingers
     - core_clk
   * - 19.1
     - ``u_fingers.g_finger[3].u_finger.filter_code[1]$_SDFFE_PN0P_``
     - ``u_fingers.g_finger[3].u_finger.filter[11]$_SDFFE_PP0P_``
     - 22
     - Fingers
     - Fingers
     - core_clk
   * - 19.9
     - ``u_fingers.g_finger[2].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_data[46]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
   * - 20.0
     - ``u_west_in.beat_data[4]$_DFF_P_``
     - ``u_fingers.g_finger[2].u_finger.u_tracking.late_sum[23]$_DFFE_PP_``
     - 19
     - West input register
     - Fingers
     - core_clk
   * - 21.0
     - ``u_fingers.g_finger[1].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_qp[22]$_DFF_P_``
     - 22
     - Fingers
     - Combiner
     - core_clk
   * - 21.2
     - ``u_core.u_accumulate_2.magnitude_i_q[1]$_DFF_P_``
     - ``u_core.u_accumulate_2.energy_w[14]$_DFF_P_``
     - 21
     - Accumulate
     - Accumulate
     - core_clk
   * - 21.4
     - ``u_fingers.g_finger[3].u_finger.started_delay[1]$_SDFF_PP0_``
     - ``u_fingers.u_combiner.pair_qp[46]$_DFF_P_``
     - 23
     - Fingers
     - Combiner
     - core_clk

Timing by mode, corner and clock
--------------------------------

.. list-table:: Timing by mode, corner and clock, run close1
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
     - +12.4
     - 0.0
     - 0
     - +7.2
     - 0.0
     - 0
     - 15908/15905
   * - func
     - SS
     - fabric_clk
     - +412.3
     - 0.0
     - 0
     - +35.3
     - 0.0
     - 0
     - 272/265
   * - func
     - SS
     - unattributed: SRAM macro pins
     - +360.0
     - 0.0
     - 0
     - +48.0
     - 0.0
     - 0
     - 368/368
   * - func
     - SS
     - unattributed: clock-gate enables
     - +226.1
     - 0.0
     - 0
     - +134.5
     - 0.0
     - 0
     - 17/17
   * - func
     - TT
     - core_clk
     - +158.4
     - 0.0
     - 0
     - +4.3
     - 0.0
     - 0
     - 15908/15905
   * - func
     - TT
     - fabric_clk
     - +548.6
     - 0.0
     - 0
     - +19.5
     - 0.0
     - 0
     - 272/265
   * - func
     - TT
     - unattributed: SRAM macro pins
     - +480.9
     - 0.0
     - 0
     - +20.1
     - 0.0
     - 0
     - 368/368
   * - func
     - TT
     - unattributed: clock-gate enables
     - +397.1
     - 0.0
     - 0
     - +93.7
     - 0.0
     - 0
     - 17/17
   * - func
     - FF
     - core_clk
     - +216.3
     - 0.0
     - 0
     - -0.1
     - -0.1
     - 1
     - 15908/15905
   * - func
     - FF
     - fabric_clk
     - +622.5
     - 0.0
     - 0
     - +11.2
     - 0.0
     - 0
     - 272/265
   * - func
     - FF
     - unattributed: SRAM macro pins
     - +544.7
     - 0.0
     - 0
     - -0.8
     - -1.1
     - 2
     - 368/368
   * - func
     - FF
     - unattributed: clock-gate enables
     - +489.4
     - 0.0
     - 0
     - +68.4
     - 0.0
     - 0
     - 17/17
   * - shift
     - SS
     - core_clk
     - +680.3
     - 0.0
     - 0
     - -17.6
     - -17.6
     - 1
     - 15908/15906
   * - shift
     - SS
     - fabric_clk
     - +458.4
     - 0.0
     - 0
     - +35.3
     - 0.0
     - 0
     - 271/265
   * - shift
     - SS
     - unattributed: SRAM macro pins
     - +9472.0
     - 0.0
     - 0
     - +48.0
     - 0.0
     - 0
     - 368/368
   * - shift
     - SS
     - unattributed: clock-gate enables
     - +9338.1
     - 0.0
     - 0
     - +134.5
     - 0.0
     - 0
     - 17/17
   * - shift
     - TT
     - core_clk
     - +745.1
     - 0.0
     - 0
     - -12.5
     - -12.5
     - 1
     - 15908/15906
   * - shift
     - TT
     - fabric_clk
     - +583.6
     - 0.0
     - 0
     - +19.5
     - 0.0
     - 0
     - 271/265
   * - shift
     - TT
     - unattributed: SRAM macro pins
     - +9592.9
     - 0.0
     - 0
     - +20.1
     - 0.0
     - 0
     - 368/368
   * - shift
     - TT
     - unattributed: clock-gate enables
     - +9515.1
     - 0.0
     - 0
     - +93.7
     - 0.0
     - 0
     - 17/17
   * - shift
     - FF
     - core_clk
     - +780.2
     - 0.0
     - 0
     - -12.8
     - -12.9
     - 2
     - 15908/15906
   * - shift
     - FF
     - fabric_clk
     - +653.4
     - 0.0
     - 0
     - +11.2
     - 0.0
     - 0
     - 271/265
   * - shift
     - FF
     - unattributed: SRAM macro pins
     - +9656.7
     - 0.0
     - 0
     - -0.8
     - -1.1
     - 2
     - 368/368
   * - shift
     - FF
     - unattributed: clock-gate enables
     - +9610.7
     - 0.0
     - 0
     - +68.4
     - 0.0
     - 0
     - 17/17

Each endpoint is counted once per check with its worst slack, under the clock of the register it
ends on, including the bounded crossings and the core reset input, which end on registers of the
capturing clock. An output port is counted under the clock of its output delay. The sign-off data
gives no clock for the SRAM macro clock pins or the clock-gate cells, so their inputs have their
own lines.
