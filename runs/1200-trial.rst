Run 1200-trial: the frozen RTL at 833 ps
========================================

The first run of the 1.2 GHz grade took the frozen RTL and the base flow unchanged, with only the
core period set to 833 ps (commit 0242035, ``make flow-grt FLOW_VARIANT=1200 FLOW_THREADS=6``):
synthesis at 833 ps, scan flops, clock gates, derates, uncertainty and propagated clocks, through
clock tree synthesis and global route. It measured before anything was changed.

Flow figures
------------

Synthesis gave 11,270.6 um2 of cells. After the clock tree the flow's repair reached its own view
of zero (``core_rst_n`` is cut from the flow's timing, see flow/post_cts.tcl)::

    worst slack max -2.7
    worst slack min 14.8
    tns max -4.5

Global route had no overflow. On its parasitics 446 endpoints failed setup before repair, and
repair left 6 of them::

    [INFO RSZ-0094] Found 446 endpoints with setup violations.
           0* | ... |  -32.736 |    -7332.3 |    -6505.7 |    446 | u_fingers.g_finger\[0\].u_finger.u_weight.held_prod_q\[45\]$_DFFE_PP_/D
        final | ... |  -18.337 |    -2287.0 |      -53.8 |      6 | u_fingers.u_combiner.pair_data\[46\]$_DFF_P_/D

The layout had 68,716 standard cells (58% utilization), 7.1% of them SLVT.

.. image:: 1200-trial-flavors.png
   :alt: Standard cells of run 1200-trial by threshold flavor, after global route

Failing endpoints by class
--------------------------

``scripts/failing_classes.tcl`` timed ``5_1_grt.odb`` in one-corner sessions (setup at SS in func,
hold at FF in func and shift) on a global route of its own, and ``scripts/failing_classes.py``
grouped the endpoints by check and unit. The table is in ``runs/1200-trial-classes.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Worst (ps)
     - Depth
     - Flavors of the logic
     - Cause
   * - core_rst_n into the reset synchronizer (max_delay)
     - 1
     - -65.9
     - 3
     - LVT and SLVT delay cells
     - The bound shrank by 55 ps and the input delay by only 27.5 ps, and the two delay cells that
       shift hold at FF needs stand 78 um north of the port, beside the synchronizer, so the path
       carries a long wire as well.
   * - fingers to combiner
     - 7
     - -20.1
     - 23
     - 99% SLVT
     - The finger pair sums are 24-bit ripple-carry chains of MAJ cells, which ABC chose at 833 ps,
       behind the join flag's select buffers. Every cell is SLVT already.
   * - combiner to combiner
     - 3
     - -9.8
     - 22
     - 88% SLVT
     - The quick-paging period sum, the same adder structure.
   * - fingers, west input and accumulate paths
     - 32
     - -3.1
     - 21 to 23
     - 28 to 60% SLVT
     - Correlation and energy adders, a few ps short after routing.
   * - sequencer
     - 1
     - -0.8
     - 17
     - LVT
     - Routing estimate.

No hold endpoint failed at FF in either mode. The reset entry, recorded in every run of the grade:

.. list-table::
   :header-rows: 1

   * - Run
     - core_rst_n func setup at SS (ps)
     - core_rst_n shift hold at FF (ps)
   * - 1200-trial (global route wires)
     - -65.9
     - +19.0

The same session on release 1.3's routed base layout, timed at 833 ps with placement wires, gave
-64.5 ps for ``core_rst_n``, where sign-off's figure at 888 ps (+0.2 ps) less the 27.5 ps that the
bound loses beyond the input delay gives about -27 ps, so the wire estimate of this long net reads
about 37 ps pessimistic.

What followed
-------------

Run 1200-a takes three changes, each from a class above: the reset synchronizer moves beside the
port buffer and is clocked from an early branch of the register tree with one delay cell
(``flow/reset_entry.tcl``); synthesis maps for 750 ps, so that ABC builds faster adders than the
ripple chains; and repair aims 10 ps above zero, since 30 ps of setup were lost from the clock tree
to global route. It also builds the grade's patched RTL (``eco/grade_1200.patch``).
