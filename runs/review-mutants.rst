Review draws of mutants, seeds 1 to 3
=====================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic from the
text of each expression. ``signoff run signoff/mangrove_srch.toml --only mutants --seed N`` draws
another 50, which tests the bench on places that the regular draw does not reach. Seed 1 ran on the
RTL and bench of 69146f4 (the release) and passed its bars with two survivors::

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

Seeds 2 and 3
-------------

Both draws ran on the new bench (3a4d31e) and passed their bars. Seed 2 left eight survivors, four
over all modules (26 of 30 caught, exactly the bar) and four in control logic, and seed 3 left two.
Each was read against the RTL. Six change no output under the stated clocks, by the reasoning
given, which no proof checked. One is invisible to a simulation without delays. Three are open, with
no test written for them.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Seed: mutant
     - Change
     - Reading
   * - 2: 28
     - ``fabric_rst_n_q`` stuck at 1, the core never sees a fabric reset
     - The regular draw's survivor 31. The fabric's request flop and ``fabric_rst_n_q`` take the reset
       at the same fabric edge and reach the core through equal two-stage synchronizers, so the core
       sees the request low no later than the reset and can accept nothing meanwhile. What the reset
       then skips is the held response of an access already issued, which the next access overwrites.
   * - 2: 96
     - A beat in the cycle of a capture start is taken
     - It is taken only when a capture restarts during a capture, and the one word it writes at the
       old position is written again by the new capture, which must fill all 4,096 chips before a
       search may read the buffer.
   * - 2: 107, 3: 108
     - The finger's weighted sum register loads on every cycle
     - With no product and no late term, the loaded value is the old sum, or 0 where the next symbol
       restarts from 0 anyway.
   * - 2: 5
     - The PN jump keeps stepping its exponent and residues after its last round
     - The jumped state is taken from the residues in the last round only, and the next start loads
       them again.
   * - 2: 112
     - The bridge acknowledge rises one core cycle after a request is accepted, before the access ends
     - The fabric sees the acknowledge two fabric cycles later (5.6 core cycles), after every core
       access has ended and its response is held, so nothing changes at 400 MHz against 1.125 GHz. A
       fabric clock much faster than the specified one would show it.
   * - 2: 26
     - Result bank 1's clock gate clocked on the falling edge
     - Data and addresses are stable at both edges in a simulation without delays. The timing
       sign-off of the layout judges the real clock.
   * - 2: 0
     - Bit 6 of finger 1's held quick-paging product stuck at 1
     - Open. The error changes an indicator decision only near the threshold, which no run targets.
   * - 2: 110
     - Finger 1 loads its PN generators one cycle after the arm write instead of at it
     - Open. It matters only when the finger starts in the cycle after it is armed.
   * - 3: 2
     - Bit 1 of finger 2's early-tap carry stuck at 1 after an early slip
     - Open. It moves the early energy of one chip, which changes a slip only near the loop's
       threshold.
