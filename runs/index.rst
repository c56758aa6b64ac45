Runs
====

Each row is one implementation run of the whole design at full size. Reviews that built no layout
have their own records: :doc:`review-mutants` (three further draws of mutants, with the tests and
proofs that followed) and :doc:`map-bench` (the register map bench and the finger decode fault that
it catches). Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with 27 ps of uncertainty and 5% derates; after global placement they use
placement parasitics and ideal clocks. "Flow mode" leaves ``scan_en`` free with a half-period input
delay, as the implementation flow sees it; "func" holds it at 0, as sign-off's functional mode does.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cells
     - Area (um2)
     - Record
   * - trial-32
     - ENTRIES 32, fabric reset from the port
     - global placement
     - -535.3 flow mode, +3.6 func
     - -756.5 flow mode
     - not timed
     - 0 (trial global route)
     - not routed
     - 68,956 (synthesis)
     - 8,747 (synthesis)
     - :doc:`trial-32`
   * - trial-24
     - ENTRIES 24, fabric reset registered, toggle interrupts
     - global placement
     - -25.2 flow mode, +1.9 func
     - -1,266.2 flow mode, 0 func
     - not timed
     - not measured
     - not routed
     - 63,770 placed (65,901 synthesis)
     - 8,841 placed
     - :doc:`trial-24`
   * - route-24
     - as trial-24
     - GDS and full sign-off
     - +16.2 func SS (sign-off)
     - 0
     - +5.4 func FF; -8.3 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 410 deck markers in 49 of 242 windows
     - 71,905 placed
     - 9,594
     - :doc:`route-24`
   * - close1
     - as trial-24
     - GDS and full sign-off
     - +12.4 func SS (sign-off)
     - 0
     - -0.8 func FF (SRAM address); -17.6 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 66,718 placed
     - 9,217
     - :doc:`close1`
   * - close3
     - as trial-24
     - global route (stopped)
     - -40.0 flow mode after the tree (core_rst_n bound)
     - not read
     - -8.1 at global route (core_rst_n, flow mode)
     - 0
     - not routed
     - 67,989 after the tree
     - not read
     - :doc:`close3`
   * - close4
     - as trial-24
     - GDS and full sign-off
     - -28.9 func SS on core_rst_n; +12.6 elsewhere (sign-off)
     - -28.9
     - +1.9 func FF; +62.0 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,265 placed
     - 9,257
     - :doc:`close4`
   * - release-attempt1
     - as trial-24
     - make signoff, clean checkout of df1d9a1
     - -31.8 func SS on core_rst_n (sign-off)
     - -31.8
     - +5.5
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,331 (SLVT share count)
     - 9,260
     - :doc:`release-attempt1`
   * - release-1.0
     - as trial-24
     - make signoff, clean checkout of 2281e3d
     - +0.2 func SS (sign-off)
     - 0
     - +7.3 func FF; +37.1 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed
     - 9,258
     - :doc:`release-1.0`
   * - release-1.1
     - as trial-24
     - make signoff, clean checkout of 69146f4; SIGNOFF PASS; release-1.0's layout rebuilt unchanged
     - +0.2 func SS (sign-off)
     - 0
     - +7.3 func FF; +37.1 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows, and in 191 over thirteen draws
     - 67,267 placed
     - 9,258
     - :doc:`release-1.1`
   * - release-1.1-recheck
     - as trial-24
     - make signoff, clean checkout of fdd6322; SIGNOFF PASS; release-1.1's layout rebuilt unchanged
     - +0.2 func SS (sign-off)
     - 0
     - +7.3 func FF; +37.1 shift SS (core_rst_n)
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed
     - 9,258
     - :doc:`release-1.1`
   * - release-1.2
     - as trial-24
     - make signoff, clean checkout of 0e5d5a0; SIGNOFF PASS; release-1.1's layout rebuilt unchanged
     - +0.2 func SS (sign-off); capture +461.6 SS
     - 0
     - +7.3 func FF; +37.1 shift SS (core_rst_n); capture +7.3 FF
     - 0 (global route)
     - 0 router; 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed
     - 9,258
     - :doc:`release-1.2`
   * - leakage-1
     - as trial-24
     - leakage recovery with flops swapped, on release-1.2's layout; SIGNOFF FAIL (slack, record)
     - -1.4 func SS (sign-off, core_rst_n)
     - -1.4
     - +10.6 func FF
     - unchanged wires
     - 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed, 53,928 swapped
     - 9,258
     - :doc:`leakage-1`
   * - leakage-2
     - as trial-24
     - leakage recovery with flops kept, on release-1.2's layout; SIGNOFF PASS
     - +0.2 func SS (sign-off); capture +294.5 SS
     - 0
     - +10.7 func FF; capture +10.7 FF
     - unchanged wires
     - 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed, 48,633 swapped
     - 9,258
     - :doc:`release-1.3`
   * - release-1.3
     - as trial-24
     - make signoff, clean checkout of 5b496a8; SIGNOFF PASS for both layouts; --release PASS; make ended on the base layout's IR map folder
     - +0.2 func SS (sign-off); capture +294.5 SS
     - 0
     - +10.7 func FF; capture +10.7 FF
     - unchanged wires
     - 0 deck markers beyond a stock block in 49 of 242 windows, and in 191 over thirteen draws
     - 67,267 placed, 48,633 swapped
     - 9,258
     - :doc:`release-1.3`
   * - release-1.3b
     - as trial-24
     - make signoff, clean checkout of 00d7202, exit 0; SIGNOFF PASS for both layouts; --release PASS; release-1.3's layout rebuilt unchanged
     - +0.2 func SS (sign-off); capture +294.5 SS
     - 0
     - +10.7 func FF; capture +10.7 FF
     - unchanged wires
     - 0 deck markers beyond a stock block in 49 of 242 windows
     - 67,267 placed, 48,633 swapped
     - 9,258
     - :doc:`release-1.3`
   * - 1200-trial
     - as trial-24, core period 833 ps
     - global route of the 1.2 GHz grade
     - -18.3 flow (two corners), -20.1 func SS own session; core_rst_n -65.9
     - -53.8 flow
     - +15.0 flow; 0 misses at FF in func and shift; core_rst_n shift FF +19.0
     - 0
     - not routed
     - 68,716 after global route
     - 12,437
     - :doc:`1200-trial`
   * - 1200-a
     - as 1200-trial, with the grade's bridge patch
     - clock tree (stopped in global route); synthesis for 750 ps, margin 10 ps
     - -29.5 flow after the tree; core_rst_n -48.9 (placement wires)
     - -594.5 flow
     - +15.0 flow
     - not reached
     - not routed
     - not counted
     - 12,057 after placement
     - :doc:`1200-a`
   * - 1200-b
     - as 1200-a
     - detailed route (stopped); synthesis at 833 ps, reset entry straight from the port buffer
     - -38.8 flow after global route (accumulate energy adds)
     - -1,107.2 flow
     - +15.0 flow
     - 0
     - not routed
     - not counted
     - 12,570 after global route
     - :doc:`1200-b`
   * - 1200-c
     - as 1200-a
     - global route; run 1200-b's placement with the energy registers clocked 34 to 39 ps later
     - -25.1 flow after global route; -26.2 func SS own session; core_rst_n -25.0
     - -276.9 flow
     - +15.0 flow; core_rst_n shift FF +10.5
     - 0
     - not routed
     - not counted
     - not counted
     - :doc:`1200-c`
   * - 1200-d
     - as 1200-a
     - sign-off; accumulate stages, fingers and combiner kept as modules in synthesis, pins from the 1.125 GHz layout, fanout limit 32; SIGNOFF FAIL on one clock pin's slew at TT (83.3 ps against 60)
     - +23.2 func SS; core_rst_n +33.0
     - 0
     - +6.2 func and shift FF (core_rst_n)
     - 0
     - 0 deck markers beyond a stock block in 49 of 242 windows
     - 72,315
     - 9,691
     - :doc:`1200-d`
   * - release-1.4
     - as trial-24 (1.125 GHz); with the bridge patch (1.2 GHz)
     - make signoff, clean checkout of b111cea, status 2 (the grade's flow stopped by an outside command, then continued on the same build); 1.125 GHz grade rebuilt unchanged, SIGNOFF PASS for both layouts; 1.2 GHz grade SIGNOFF FAIL (setup, pins, one slew open)
     - +0.2 func SS (1.125 GHz); -23.8 func SS, 29 endpoints (1.2 GHz)
     - 0 (1.125 GHz); -428.1 (1.2 GHz)
     - +10.7 func FF (1.125 GHz); +1.1 func FF (1.2 GHz)
     - 0
     - 0 deck markers beyond a stock block in 49 of 242 windows, both grades
     - 67,267 (1.125 GHz); 70,385 (1.2 GHz)
     - 9,258 (1.125 GHz); 9,510 (1.2 GHz)
     - :doc:`release-1.4`
   * - release-1.4b
     - as trial-24 (1.125 GHz); with the bridge patch (1.2 GHz)
     - make signoff, clean checkout of 5cc3ea1, status 2 (the 1.2 GHz grade's drop at peak activity could not read its SAIF; fixed and passed on the same build); 1.125 GHz grade rebuilt unchanged, SIGNOFF PASS for both layouts; 1.2 GHz grade SIGNOFF OPEN (record), then recorded and ``--release`` SIGNOFF PASS (30 passed)
     - +0.2 func SS (1.125 GHz); +21.3 func SS (1.2 GHz)
     - 0 (both)
     - +10.7 func FF (1.125 GHz); +3.4 func FF (1.2 GHz)
     - 0
     - 0 deck markers beyond a stock block in 49 of 242 windows, both grades; twelve further draws on the 1.2 GHz grade pass, 194 windows reached
     - 67,267 (1.125 GHz); 72,282 (1.2 GHz)
     - 9,258 (1.125 GHz); 9,688 (1.2 GHz)
     - :doc:`release-1.4b`
   * - release-1.4c
     - as trial-24 (1.125 GHz); with the bridge patch (1.2 GHz)
     - make signoff, clean checkout of 5851ea4, status 0; all three layouts rebuilt byte for byte from run release-1.4b, SIGNOFF PASS for each inside the make command, and ``--release`` SIGNOFF PASS for the leakage recovery and the 1.2 GHz grade
     - +0.2 func SS (1.125 GHz); +21.3 func SS (1.2 GHz)
     - 0 (both)
     - +10.7 func FF (1.125 GHz); +3.4 func FF (1.2 GHz)
     - 0
     - 0 deck markers beyond a stock block in 49 of 242 windows, both grades; twelve further draws on the 1.2 GHz grade pass, 194 windows reached
     - 67,267 (1.125 GHz); 72,282 (1.2 GHz)
     - 9,258 (1.125 GHz); 9,688 (1.2 GHz)
     - :doc:`release-1.4c`
   * - release-1.5
     - status fix (dd13ebe); with the bridge patch (1.2 GHz)
     - make signoff, clean checkout of dd13ebe, stopped after both sign-offs; 1.125 GHz grade SIGNOFF FAIL on ``core_rst_n`` (two delay cells, no clock lead); 1.2 GHz grade SIGNOFF PASS (30 passed) with all its own checks
     - -10.0 func SS on ``core_rst_n`` (1.125 GHz); +23.7 func SS (1.2 GHz)
     - -10.0 (1.125 GHz); 0 (1.2 GHz)
     - +8.2 func FF (1.125 GHz); +3.3 func FF (1.2 GHz)
     - 0
     - 0 deck markers beyond a stock block, both grades
     - 67,727 (1.125 GHz); 71,986 (1.2 GHz)
     - 9,297 (1.125 GHz); 9,661 (1.2 GHz)
     - :doc:`release-1.5`
   * - release-1.5b
     - status fix (dd13ebe); with the bridge patch (1.2 GHz)
     - make signoff, clean checkout of 60a7a94, status 0; both grades laid out again, the 1.125 GHz reset entry on an early clock branch; SIGNOFF PASS for the base layout, its leakage recovery and the 1.2 GHz grade inside the make command
     - +10.6 func SS (1.125 GHz, leakage recovery); +23.7 func SS (1.2 GHz)
     - 0 (both)
     - +11.3 FF (1.125 GHz); +3.3 func FF (1.2 GHz)
     - 0
     - 0 deck markers beyond a stock block in 49 of 242 windows, both grades; twelve further draws on each grade pass, 194 and 196 windows reached
     - 67,717 (1.125 GHz); 71,986 (1.2 GHz)
     - 9,298 (1.125 GHz); 9,661 (1.2 GHz)
     - :doc:`release-1.5b`
