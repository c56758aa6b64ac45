Review draw of mutants, seed 1
==============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic from the
text of each expression. ``signoff run signoff/mangrove_srch.toml --only mutants --seed 1`` draws
another 50, which tests the bench on places that the regular draw does not reach. It ran on the RTL
and bench of 69146f4 (the release) and passed its bars with two survivors::

    PASS  mutants      2 of 2 items passed, 121 s
      note: survivor 26 (all): rtl/mgv_sync.sv:30: bit 0 of a constant inverted in 'stage[STAGES-1]',
            in the logic of u_core_reset_status_sync.q
      note: survivor 100 (control): rtl/srch_capture.sv:38: ... stuck at 1 in 'if (!rst_n) begin',
            in the logic of u_core.u_capture.accepting

Survivor 100: a capture that keeps running through a core reset
---------------------------------------------------------------

The mutant leaves the capture's accepting flag out of the core reset. *Mangrove-SRCH interface*,
section Core reset alone, states that a running capture stops and that capture done reads 0 until a
new capture. The bench reset the core only while a search ran, after its capture had ended, so the
flag was already clear. Under the mutant, a capture that a reset interrupts takes every later beat
and completes on its own after 4,096 of them.

The ``reset_random`` run now also resets the core 1,500 beats into a capture, sends 4,400 beats after
the reset, and requires ``CORE_STATUS[2:1]`` and ``STATUS[3]`` to read 0. The run takes 51 us of
simulated time (46 us before) and 0.25 s. With the new step the same draw catches the mutant::

    100,control,caught,test=reset_random,"rtl/srch_capture.sv:38: ... u_core.u_capture.accepting"
    note: survivor 26 (all): rtl/mgv_sync.sv:30: bit 0 of a constant inverted in 'stage[STAGES-1]' ...

Survivor 26: a synchronizer one stage short
-------------------------------------------

The mutant takes the core-in-reset status into the fabric domain from the first stage of its
synchronizer instead of the second. That only makes ``STATUS[2]`` follow the core's reset one fabric
cycle sooner, inside the 3 cycles that the interface allows, so no test from the specification can
see it. The depth of a synchronizer is a structural property, so the crossing entries of
``signoff/mangrove_srch.toml`` now state ``stages = 2``, and the crossings check holds every
synchronizer of the netlist to two stages. On the release-1.1 build the check passes with that
setting, and fails with ``stages = 3``, as it must::

    PASS  crossings    7 of 7 items passed, 39 s
    FAIL  crossings    6 of 7 items passed, 39 s
      fail reset/fabric_rst_n_q: fabric_rst_n_q to u_fabric_reset_sync.stage[0]: stage 2 of 3
      (u_fabric_reset_sync.stage[1]) must feed one flip-flop of its own clock and nothing else ...

Other checks on the new bench
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (RTL, 12 runs)
     - 16 of 16 items passed, 26 s; chip-hypotheses per cycle 64, symbol latency 8
   * - gatesim (both netlists of release-1.1, four starts)
     - 24 of 24 items passed, 93 s
   * - coverage
     - 99.457% of lines, 98.067% of branches, as before
   * - mutants, regular draw
     - passed with survivors 31, 95 and 107, as before

The regular draw's three survivors stay as the README lists them. No RTL changed, so the layout of
release 1.1 and its sign-off stand. The release's own sign-off ran with the earlier bench and without
``stages``.
