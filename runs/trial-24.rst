Run trial-24: the trial netlist at ENTRIES = 24
===============================================

This run took the RTL with ENTRIES = 24, the registered fabric reset and the toggle interrupts
through global placement (``make place FLOW_THREADS=8``, 10 minutes 50 seconds: synthesis 2.5,
floorplan and power grid 2, global placement 4.3).

Size and floorplan
------------------

Synthesis gave 65,901 cells (61,106 without buffers) and 11,271 um2 with the macros; 8,064 flops.
After placement there are 63,770 cells and 2,603 taps in 8,841 um2, on a die of 210.06 x 105.03 um
(aspect 2.000). Utilization is 55.6% of the core against the floorplan's 53%, after the scan swap,
taps and port buffers. SLVT cells are 5.6% of the placed cells (the limit is 35%).

``scripts/check_floorplan.tcl`` passed every item on this database (outline, utilization, macro
orientation and legality, halos, channel blockages, pin sides, eight chains of 1,135 or 1,136 core
flops and one of 118 fabric flops, routing and supply layers). On a spoiled copy of the database
(``tests/cases/spoil_placement.tcl``: bank 1 flipped and unfixed, a west pin moved, a chain cut) it
reported five failures and exited 1.

Timing
------

With ``scan_en`` held at 0, as in sign-off's functional mode, setup at the slow corner is met with
almost no margin::

    FUNC corner slow wns 1.9 tns 0.0
    FUNC corner fast wns 315.9 tns 0.0
    u_fingers.u_combiner.pair_data[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.09  831.22    1.87 (MET)
    u_fingers.u_combiner.pair_energy[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.10  830.25    2.85 (MET)
    u_fingers.g_finger[2].u_finger.u_tracking.loop_sum[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  837.16  822.97   14.19 (MET)

The worst functional path is the combiner's pair sum: 21 cells from ``started_delay`` through the
release select into a 47-bit carry chain. In the flow's own mode the worst slack is -25.2 ps, on the
fan-out of ``scan_en`` (input delay 444 ps) to scan-enable pins, which sign-off times only in the
shift mode at 10 ns. The issue's bar of -44 ps is met in both readings.

Worst setup slack of each register-file port at the slow corner (``make rf-slack``)::

    rf_rd_data_0    46   376.6  u_core.u_accumulate_0.entry_q[11]$_DFF_P_/D
    rf_rd_data_1    46   413.8  u_core.u_accumulate_1.entry_q[29]$_DFF_P_/D
    rf_rd_data_2    46   370.9  u_core.u_accumulate_2.entry_q[12]$_DFF_P_/D
    rf_rd_data_3    46   412.4  u_core.u_accumulate_3.entry_q[4]$_DFF_P_/D
    rf_wr_data_0    45   123.2  u_core.u_peak_sorter.take_ahead[0][1]$_DFF_P_/D
    rf_wr_data_1    46   181.2  u_core.u_peak_sorter.take_ahead[0][4]$_DFF_P_/D
    rf_wr_data_2    46   205.9  u_core.u_peak_sorter.take_ahead[0][1]$_DFF_P_/D
    rf_wr_data_3    46   201.3  u_core.u_peak_sorter.take_ahead[0][0]$_DFF_P_/D

``rf_wr_data_0`` matches 45 of its 46 bits, because synthesis removed one constant bit.

Early sign-off on the placed database (``make early``, 80 seconds) passed lock, taps, constrained,
exceptions and sdc: 33,129 timed endpoints, 8 exceptions covering 386 endpoints, longest bound
0.888 ns.

Not done in this run: clock tree, routing, hold, IR drop and everything after global placement.
