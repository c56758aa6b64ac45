Run 1200-b: the grade as released
=================================

Run 1200-b (commit 2b0b869's flow, ``make grade-flow`` in the development build) is run 1200-a with
synthesis back at the period and the reset entry driving the first synchronizer stage straight from
the port buffer. Its netlist equals run 1200-a's byte for byte, and its clock-tree database equals
run release-1.4's, which rebuilt it from a clean checkout. The run was stopped in detailed routing,
because release-1.4's two flows needed the memory; release-1.4 carries its layout to sign-off.

The reset entry::

    Reset entry: removed place13082, which buffered the old net to the synchronizer
    Reset entry: u_core_reset_sync.stage[0]$_DFF_P_ clocked -29.4 ps after the mean 331.9 ps, from clkbuf_1_1_0_core_clk_regs over clkbuf_reset_sync (BUFx12_ASAP7_75t_SL)
    Reset delay: BUFx2_ASAP7_75t_SL after input60, in front of u_core_reset_sync.stage[0]$_DFF_P_/D

After the tree the repair ended at -29.8 ps (TNS -606.2 ps) as in run 1200-a, and after global
route at -38.8 ps with 89 endpoints short of the 10 ps margin, all in the energy adds of the
accumulate stages::

        final | ... |  -38.814 |    -2857.6 |    -1107.2 |     89 | u_core.u_accumulate_1.energy_w\[5\]$_DFF_P_/D

Global route had no overflow.

The energy registers' neighbours
--------------------------------

A one-corner session on ``5_1_grt.odb`` with a global route of its own (SS, func) gave the worst
slack into and out of each unit's 18 ``energy_w`` registers:

.. list-table::
   :header-rows: 1

   * - Accumulate unit
     - Into energy_w (ps)
     - Out of energy_w (ps)
     - Into magnitude registers (ps)
   * - 0
     - +2.1
     - +36.6
     - +10.3
   * - 1
     - -39.6
     - +79.1
     - +12.0
   * - 2
     - -35.1
     - +50.7
     - +9.1
   * - 3
     - +10.4
     - +67.9
     - +9.5

The paths out of the energy registers, to the peak sorter and the register file, have 37 to 79 ps to
spare, while the stage before them has about 10 ps. A later clock on the energy registers moves
slack where it is needed, which run 1200-c tries.
