Run leakage-1: threshold swap with the flops included
=====================================================

The first leakage recovery ran ``make eco-leakage`` with ``ECO_FLOPS=1`` on release 1.2's routed
layout (commit 08220c4, inputs from run release-1.2's layout and its sign-off parasitics), then
``signoff run signoff/mangrove_srch_leakage.toml``. Flops were candidates like any other logic cell.

The swap step took 73,105 candidates in rank order in 978 s at 4 threads and kept 53,928 swaps, 5,329
of them flops; 216 single swaps were undone and 13,696 candidates were passed over on their slack. The
repairs in shift, capture and func undid nothing. By the power split on the base sign-off's parasitics
and activity, standard-cell leakage fell from 120.5 to 42.0 uW at TT (65.2%) and from 1,013.8 to
372.8 uW at SS (63.2%), and the workload power at TT from 39.47 to 38.58 mW.

Sign-off failed on two items::

    FAIL  slack        35 of 36 items passed, 128 s
            fail setup/func/SS: -0.001399 ns (at least 0), core_rst_n to u_core_reset_sync.stage[0]$_DFF_P_/D; 1 of 16513 endpoints miss, by 0.001399 ns in all
    PASS  frozen       25 of 25 items passed, 184 s
    PASS  drc          3 of 3 items passed, 572 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mangrove_srch_leakage: run once with --record, and commit it
    SIGNOFF FAIL mangrove_srch_leakage (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Cause
-----

``core_rst_n`` is bounded to 888 ps from its input delay, and the input delay counts from the clock
arrival at the register nearest the mean arrival of every register, as the constraints measure it on
the layout. None of the cells on the path changed: the port buffer, the two reset delay cells and the
synchronizer flop kept their flavor. A swapped flop loads its clock net with another pin capacitance,
so the 5,329 flops moved every register's clock arrival by fractions of a picosecond, the mean moved,
and sign-off took another reference register, ``u_fingers.g_finger[2].u_finger.filter[1]`` at
321.5 ps. The input delay moved 1.6 ps later and the path's slack went from +0.158 to -1.399 ps, a
breach of the slack policy as well (its floor is the base slack, 0.158 ps).

The swap step had not seen it. It times setup with SS and FF loaded in one session, where the
constraints choose their reference register for both corners at once, and that register's path
improved (-1.504 to -1.486 ps in that session). The choice itself is made once, when the constraints
are read, so no session on the base layout can see the reference move.

Fix
---

Flops keep their flavor (``ECO_FLOPS`` is 0 by default). With no flop swapped, no clock net's load
changes, the clock tree times exactly as before, and every port budget counts from the same
reference. Run leakage-2 is the result. The hold slack of this run (+10.6 ps at func FF, from +7.3)
and the frozen check (25 of 25) show what else the run got right.
