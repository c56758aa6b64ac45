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

Tests and proofs for the survivors of seeds 2 and 3
---------------------------------------------------

The bench now has a directed step for each of the three open survivors. Two mutants that were read as
having no effect do change the outputs: 96 completes the old capture when a restart meets its last beat,
and 112 shortens a core-domain access by one wait state at most clock phases. Both now have a step of
their own. Mutants 107 and 108, 5 and 28 are proved to change no output. Survivor 26 of seed 2 stands as
read above.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Seed: mutant
     - Run
     - Step
   * - 2: 0
     - ``saturation``
     - Four weak paths, with the quick-paging code set to the pilot's so that ``SQ`` is positive, and an
       indicator period of one symbol. Before each of 32 symbols the stream pauses, a copy of the model
       runs ahead to the symbol's ``SQ`` and ``SE``, and ``INDICATOR_CTRL`` gets the threshold whose
       level ``(ind_thresh * SE) >> 8`` is the lowest above ``SQ`` for two symbols and the highest at or
       below it for the next two, so that both kinds meet both parities. In 15 decisions ``SQ`` lies
       within one step below the level and in 16 within one step at or above it, with steps of up to 38.
   * - 2: 110
     - ``finger_start``
     - Each finger is armed from a fabric edge at a fixed lag behind the core clock while a beat comes
       on every core cycle. Trials find the first start beat that the finger still takes (12 beats after
       that edge), and the finger then starts on it, at chip 0 of a path placed for it, and is combined
       alone for five symbols.
   * - 3: 2
     - ``latency``
     - One early slip on a silent stream. A path half a chip early is let through for symbol 2 alone,
       so the fingers slip early from phase 0, chip 0 of symbol 4 shares its beat with chip 63, and the
       loop sum stays at 0, one short of a threshold of 1. Beats keep gaps of one to three cycles. The
       slip is repeated with the threshold equal to the loop sum of symbol 2 (196).
   * - 2: 96
     - ``limits``
     - A capture restart from an aligned fabric edge that takes effect as beat 4095 of the running
       capture arrives. ``CORE_STATUS`` must show the capture busy and not done, a search start is
       refused, and a search checks the new capture once it is full.
   * - 2: 112
     - ``errors``
     - The single-access checks now hold a core register to the 5 wait states and a result word to
       the 5 or 6 that *Mangrove-SRCH interface*, section AHB-Lite slave, gives at the nominal clocks
       (4 to 6 and 5 to 7 before), and 144 more accesses with gaps of 4 to 9 fabric cycles repeat them
       at shifting clock phases.

The reference model gives each indicator decision its ``SQ`` and ``SE`` and keeps each finger's loop sum
per symbol, with the slip it caused and whether chip 0 of the symbol shared a beat with chip 63. A copy
of the receiver model can be run ahead on coming beats. Under mutant 112 the acknowledge follows the
synchronized request, so it rises with the access instead of after it. The fabric then sees it one fabric
cycle sooner whenever a fabric edge falls between the two, which in a sweep of 600 reads of ``ID`` ended
452 of them after 4 wait states.

All five are caught in the same draws (``mutants/mutants.csv``)::

    0,all,caught,test=saturation,"rtl/fngr_weight.sv:130: bit 6 of the value after ... held_prod_q ..."
    110,control,caught,test=finger_start,"rtl/fngr_finger.sv:97: u_core_regs.cfg_arm[1] stuck at 0 ..."
    96,control,caught,test=limits,"rtl/srch_capture.sv:34: u_core_regs.capture_start stuck at 0 ..."
    112,control,caught,test=errors,"rtl/bus_bridge_core.sv:65: u_bridge_core.bridge_ack stuck at 1 ..."
    2,all,caught,test=latency,"rtl/fngr_tracking.sv:102: ... early_carry[1] stuck at 1 ..."

Proofs
~~~~~~

Each mutant stands as a patch of the RTL in ``tests/cases/mutants/``. ``formal/run_proof.sh`` copies the
RTL twice, applies the patch to the second copy and runs one SBY proof on both. The two copies start
from all zeros, as in the sign-off's own proofs, receive the same inputs, and their outputs are asserted
equal in every cycle, without a bound. The proof fails on a counterexample, an undecided result or a
time-out of 30 minutes. ``make mutant-proofs`` (``formal/proofs.mk``) runs the three proofs below, and
``make mutant-proofs-failing`` runs each of them on a mutant that does change its outputs and passes only
if every one ends with a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 22 16

   * - Seed: mutant
     - Module
     - Tool and engine
     - Assumptions
     - Result
   * - 2: 107, 3: 108
     - ``fngr_weight``, which covers every finger
     - SBY, ``abc pdr``, traces with ``aigsmt z3``
     - none
     - proved, 93 s
   * - 2: 5
     - ``srch_pn_jump``
     - SBY, ``smtbmc z3``, k-induction of depth 8
     - none
     - proved, 211 s
   * - 2: 28
     - ``mangrove_srch`` with the searcher and the fingers cut out
     - SBY with ``multiclock on``, ``abc pdr``, traces with ``aigsmt z3``
     - mode func, the two clocks, the reset minimums
     - proved, 48 s

The weighted sums of 107 and 108 load in every cycle, but without a product they load the old sum, or
0 while a restart is pending, which the next product ignores anyway. PDR finds that invariant without help. The PN
jump proof states its own lemmas, each proved with the outputs: both copies count the same rounds, and
their exponent and residues agree while rounds remain and in the cycle where the state is taken.

For mutant 28 the searcher and the fingers are cut out, and their outputs become free inputs shared by
both copies. Their inputs are compared like outputs. One set of core registers answers both copies,
which is exact, because the proof also holds both copies to the same register accesses in every cycle.
The clocks move one edge at a time, in any order, with two or three core edges in every fabric cycle,
which covers 0.888 ns against 2.5 ns at any phase. Both resets start asserted and, once asserted, last at
least 10 core and 6 fabric cycles, as *Mangrove-SRCH interface*, section Minimum lengths, requires.
The proof needs the clock ratio: with a fabric cycle allowed to hold no core edge, it ends with a
counterexample in 22 s. It still passes with a fabric reset of a single cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant that changes outputs
     - Proof
     - Result
   * - ``bad_weight_late_product``, the late product of an early slip dropped
     - ``weight``
     - counterexample in 29 s
   * - ``bad_pn_jump_last_round``, the last round skipped
     - ``pn_jump``
     - counterexample in 61 s, at the residue lemma in step 6, one cycle before the state differs
   * - ``bad_bridge_early_response``, the response held at the start of the access
     - ``bus``
     - counterexample in 50 s
   * - ``seed2_m112_ack_hold``, mutant 112
     - ``bus``
     - counterexample in 67 s, as the acknowledge reaches the fabric one cycle sooner and the access
       ends a cycle early

Other checks with the new steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before
     - After
   * - bench (12 runs)
     - 16 of 16 items passed, 37 s; 459 us simulated
     - 16 of 16 items passed, 29 s; 496 us simulated
   * - coverage
     - 99.457% of lines, 98.067% of branches
     - the same
   * - mutants, regular draw
     - 29 of 30 and 18 of 20, survivors 31, 95 and 107
     - the same
   * - mutants, seed 2
     - 26 of 30 and 16 of 20
     - 27 of 30 and 19 of 20, survivors 5, 26, 28 and 107
   * - mutants, seed 3
     - 29 of 30 and 19 of 20
     - 30 of 30 and 19 of 20, survivor 108

The twelve runs together take 2 to 4 s on the shared machine, before and after alike, where the check
allows 40 s. ``limits`` first took the restart step before its searches, which moved the captured slot
and let mutant 16 of seed 3 survive. The step now comes last and that mutant is caught again.

``make mutant-proofs`` takes 5 min 53 s and ``make mutant-proofs-failing`` 2 min 22 s. Each target fails
as it must: ``mutant-proofs`` on mutant 112 in place of 28, and ``mutant-proofs-failing`` on mutant 28 in
place of the bad bridge mutant. ``gatesim`` passes with the new steps on the netlists of the current
build (24 of 24 items, 162 s).

Not checked: the proofs start from zeros, not from any state that both copies share, so registers
without a reset are covered only with the values that inputs can load into them.
