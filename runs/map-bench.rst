Register map bench
==================

The locked bench of ``tb/`` checked the ERROR answer at four of the 36 unmapped finger words (0x21C,
0x23C, 0x25C and 0x2FC), all with word offset 7 or 15. A finger decode that compares only offset bits
[2:0] with 6 maps offsets 0x20 to 0x38 of every finger and leaves exactly those four unmapped, so it
passed every test in CI::

    rtl/bus_core_regs.sv:138
      assign is_finger = (word[9:6] == 4'b0010) & (word[3:0] <= FINGER_STATUS);   design
      assign is_finger = (word[9:6] == 4'b0010) & (word[2:0] <= FINGER_STATUS);   fault

The fault is visible at the ports: under it a read or a write of such a word answers OKAY where
*Mangrove-SRCH interface*, section Registers (Fingers), leaves offsets 0x1C to 0x3C unmapped, and
section Registers requires ERROR for an unmapped address. The bench of ``tb/`` is locked and the
project does not change it, so the test is the project's own register map bench,
``scripts/map_bench.sv``, run by ``make map-bench``. It reads every word of the 4 KB space after
reset, writes every read-write register with a value of its own, writes all ones to every unmapped
word and read-only register, and reads every word again. Every mapped word must answer OKAY and
every unmapped one ERROR, a write to a read-only register ERROR, ``ID``, ``SEARCH_ENTRIES``,
``CONTROL`` and ``IRQ_STATUS`` their fixed values, and every read-write register its reset value
and then its own value through its field mask, so that no refused write and no other address
reaches it. No RTL changed.

Results
-------

All runs on the RTL of this commit's parent, 758ec23, with the bench at ``+period_ns=0.888`` unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make map-bench`` on ``rtl/``
     - BENCH PASS, 3,073 accesses over 1,024 words, 58.5 us simulated, 0.24 s; 13 s with the build
   * - ``make map-bench`` on the 1.2 GHz grade's patched RTL at 0.820 ns
     - BENCH PASS, 3,073 accesses in 58.2 us
   * - ``make map-bench-mutant`` (``tests/cases/map_bench_finger_offset.patch``, the fault above)
     - BENCH FAIL after 20 errors, the first ``after reset: read 0x220 answered OKAY with 0x00000000,
       expected ERROR (unmapped)``; the target passes
   * - ``make mutants`` with the bench as an extra bench
     - PASS, 96.7% over all modules and 90.0% in control logic, in 131 s; the survivors are the three
       of the README (31, 95, 107), and the draw is the same
   * - ``make coverage`` with the extra bench
     - PASS, lines 99.5% and branches 98.1%, the same as the locked bench alone
   * - The same checks of the 1.2 GHz grade (``signoff/mangrove_srch_1200.toml --only
       coverage,mutants``)
     - PASS; lines 99.3% and branches 97.9%; the survivors are 31, 95, 108 and the bridge's 96, as
       the README lists them
   * - CI (``.ci/run``) on a clean clone of 23aba8f
     - 10 passed, 0 failed, in 1,064 s; ``map-bench`` 10 s, ``map-bench-mutant`` 8 s

The uncovered line 376 of ``rtl/bus_core_regs.sv``, the default arm of the finger read select, is
the read data of an unmapped finger offset; the decode never selects it, so it stays uncovered.

Sign-off's coverage and mutant checks take the map bench as an extra bench; at a release they count
the locked bench alone.
