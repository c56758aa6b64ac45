Run 1200-a: synthesis for 750 ps and the first reset entry
==========================================================

Run 1200-a (commit 5b04735, ``make grade-flow``) took three changes from run 1200-trial: the grade's
patched RTL, synthesis mapped for 750 ps with repair aiming 10 ps above zero, and the reset entry on
an early clock branch (``flow/reset_entry.tcl``). It was stopped during global route, after the clock
tree stage had shown the result.

Synthesis for 750 ps changed nothing: run 1200-b, mapped for 833 ps from the same RTL, wrote a
byte-identical netlist (``1_2_yosys.v``), so ABC's delay target does not reach these adders, which
keep their ripple-carry form. Against the trial, whose RTL lacked the bridge patch, the cell area was
11,267.5 um2 against 11,270.6 um2 and the netlist held 2,998 MAJ cells against 3,065. That small
change of the netlist moved the placement, and after the clock tree the flow's repair ended further
from zero than in the trial::

    [INFO RSZ-0094] Found 724 endpoints with setup violations.
           0* | ... | -112.427 |   -10850.3 |   -19264.8 |    724 | u_fingers.g_finger\[0\].u_finger.u_weight.sum_d\[22\]$_DFFE_PP_/D
        final | ... |  -29.468 |    -2510.7 |     -594.5 |     40 | u_core.u_accumulate_1.energy_w\[5\]$_DFF_P_/D

The failing endpoints of ``4_1_cts.odb`` at SS in func, with placement wires
(``runs/1200-a-classes.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Worst (ps)
     - Cause
   * - core_rst_n into the reset synchronizer
     - 1
     - -48.9
     - The synchronizer moved beside the port buffer, but placement had buffered the long net to its
       old place, and that buffer stayed on the path: port, buffer 78 um north, back to the flop.
   * - accumulate to accumulate
     - 30
     - -29.8
     - The 18-bit energy adds, all SLVT, 22 cells deep. Another netlist and placement moved the
       worst class here from the finger pair sums of the trial.
   * - fingers and combiner
     - 3
     - -2.6
     - As in the trial, now nearly met.

The reset entry itself worked as planned in the flow's two-corner session::

    Reset entry: u_core_reset_sync.stage[0]$_DFF_P_ clocked -29.4 ps after the mean 331.9 ps, from clkbuf_1_1_0_core_clk_regs over clkbuf_reset_sync (BUFx12_ASAP7_75t_SL)

Its shift hold slack at FF was not measured, since the run stopped before routing.

Fix
---

Synthesis goes back to the period, 833 ps, since the lower target changed nothing. The reset entry now drives the first stage straight from the port buffer and removes the
buffers that placement left on the old net. On the trial's clock tree database, with no delay cell,
that gave +5.8 ps on placement wires where the trial had -65.9 ps. The repair margin stays. Run
1200-b is the result.
