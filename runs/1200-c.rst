Run 1200-c: a later clock on the energy registers
=================================================

Run 1200-c took run 1200-b's placement (commit 8feca4b's flow, ``make flow-grt FLOW_VARIANT=1200
FLOW_THREADS=4`` in a folder of its own) and clocked the 72 ``energy_w`` registers of the four
accumulate stages through two SLVT ``BUFx2`` cells each leaf net (``flow/useful_skew.tcl``, with
``USEFUL_SKEW_REGISTERS='u_core.u_accumulate_*.energy_w*'`` and ``USEFUL_SKEW_CELLS='BUFx2_ASAP7_75t_SL
BUFx2_ASAP7_75t_SL'`` in the environment). Run 1200-b's report had shown 37 to 79 ps to spare on the
paths out of those registers. It was taken to global route only.

The chains delayed the 23 leaf groups by 34 to 39 ps at SS on placement wires::

    Useful skew: 6 registers on clknet_leaf_72_u_core.g_lane[0].u_lane.clk clocked 39.0 ps later
    Useful skew: 1 registers on clknet_leaf_70_u_core.g_lane[0].u_lane.clk clocked 33.6 ps later

After global route the flow's repair ended at -25.1 ps with 67 endpoints short of its 10 ps margin
and -276.9 ps of TNS, against -38.8 ps, 89 endpoints and -1,107.2 ps in run 1200-b::

        final | ... |  -25.130 |    -2387.1 |     -276.9 |     67 | u_fingers.g_finger\[2\].u_finger.u_tracking.early_sum\[23\]$_DFFE_PP_/D

Failing endpoints on its own global route (``runs/1200-c-classes.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Worst (ps)
     - Cause
   * - combiner to fingers
     - 5
     - -26.2
     - The tracking loop's early and late sums, 23 cells deep, all SLVT.
   * - core_rst_n
     - 1
     - -25.0
     - Global-route wires on the port's net; the estimate read 37 ps pessimistic on release 1.3's
       layout.
   * - combiner to combiner
     - 9
     - -18.8
     - The pair sums, 25 cells deep, all SLVT.
   * - accumulate to accumulate
     - 17
     - -14.1
     - The energy adds, 39.6 ps short before the later clock.
   * - fingers
     - 7
     - -6.6
     - Weight and pair sums.

Shift hold of ``core_rst_n`` at FF was +10.5 ps. No hold endpoint failed at FF in shift.

Outcome
-------

The later clock took 25 ps from the energy adds and moved the worst class to the finger tracking and
combiner sums, which are as deep and as fully SLVT. This is the third closure attempt of the grade,
after runs 1200-a and 1200-b, and none met 833 ps. The grade's best routed database is release-1.4's,
which is run 1200-b's layout. A later clock on the tracking and combiner registers where their paths
out allow it, or a retiming of those sums that keeps every port's cycle behavior, are what remains.
