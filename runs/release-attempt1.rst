Run release-attempt1: first make signoff from a clean checkout
==============================================================

``make signoff`` on a clean clone of commit df1d9a1, with ``build/`` empty, took 65 minutes (flow
57 minutes at 8 threads, sign-off 9.5 minutes at 8 jobs) and ended in SIGNOFF FAIL. The run then
went on through the project's own checks and the hand-off views, and ``signoff run --release`` on the
same build gave the same verdict. This was the first layout with the reset pin left to two scripted
delay cells and with slew repaired 10% below the limit.

What failed, in the tool's words::

    FAIL  grid  fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that
          were added late): reset_delay_010420/VDD, reset_delay_010420/VSS, reset_delay_110421/VDD, ...
    ERROR ir    error run: the current of reset_delay_010420, reset_delay_110421 cannot be counted,
          since their supply pins are on no supply net
    FAIL  electrical  fail slew/func/SS: 5 pins over; worst _086551_/C 0.321 ns (at most 0.32)
                      fail slew/func/FF: 10 pins over; worst _086551_/C 0.3292 ns (at most 0.32)
    FAIL  slack fail setup/func/SS: -0.031773 ns (at least 0), core_rst_n to
          u_core_reset_sync.stage[0]$_DFF_P_/D; 1 of 16513 endpoints miss

``make handoff-check`` caught the first fault too (``FAIL netlist_pg: 4 supply pins of cells are left
open``). The scan shift (all eight chains), the four-state run and the SLVT share (6.0%) passed, and
so did every other sign-off check, the record among them.

Diagnosis and fixes
-------------------

- The delay cells were inserted after the last ``global_connect`` of the tree step, and marking them
  ``dont_touch`` also makes ``global_connect`` skip them (ODB-0383). The script now connects them
  first and marks them afterwards.
- The reset path came out at 122 ps from the port. Its port buffer stayed the BUFx2 that the flow
  put on the port, because the pin was left out of repair, while close1's repair had made it a
  BUFx12f. The BUFx2 drove the 13.4 fF wire with a 92 ps edge, which also slowed the first delay
  cell to 58 ps. The script now sets the port buffer to BUFx12f (SLVT) before it marks it. The shift
  hold had room to spare (+66.6 ps at SS, +34.3 ps at FF).
- The 80-load net (a BUFx10 from the placement repair) still ended 0.3% over the slew limit at SS and
  2.9% at FF with a 10% margin, so the flow's estimate of it was at least 14% low. The margin is now
  20%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - close4
     - release-attempt1
   * - Setup, func SS
     - -28.9 ps (core_rst_n), +12.6 ps elsewhere
     - -31.8 ps (core_rst_n)
   * - Hold, worst of all modes and corners
     - +1.9 ps
     - +5.5 ps
   * - Shift hold on core_rst_n, SS / FF
     - +62.0 / +31.5 ps
     - +66.6 / +34.3 ps
   * - Slew pins over the limit, SS / FF
     - 17 / 37
     - 5 / 10
   * - Register-file ports, worst setup at SS
     - 
     - +96.1 ps (rf_wr_data_0)
   * - Cell area, wire length, power
     - 9,257 um2, 303,970 um, 39.5 mW
     - 9,260 um2, 304,160 um, 39.5 mW
