Mangrove-SRCH design review
===========================

The plan was reviewed before design work by reviewers who had no part in it. They worked concrete cases
through it and kept only faults that they could show. Rows R1 to R11 are their findings. Rows R12 to R16
are cases from a second reading of the plan against the requirements, and rows R17 and R18 are faults
found during implementation. Rows S1 to S3 were found in building the 1.2 GHz speed grade. Every fix is part of the specification, and the last column names the
testbench run or layout check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A finger whose on-time sample is sample 1 of a beat needs its late sample from the next beat. If all
       three taps are despread together, the symbol's last chip waits for that beat, about 915 cycles at
       the real beat rate and 11 cycles with beats back to back, against a limit of 10.
     - high
     - Data, quick paging and pilot are despread on time in the cycle after the beat that holds the
       on-time sample. Early and late run one beat behind and feed only the tracking loop.
     - latency, workload
   * - R2
     - Fingers at 2 and 30 chips dump the same symbol about 28 beats apart. Weighting at release uses the
       early finger's pilot through symbol k and the late finger's through k-1, so the soft symbol differs
       from the model whenever the delays differ.
     - medium
     - Each finger multiplies at its own dump by its filter value before this symbol's update and holds
       the product. The combiner sums held products.
     - deskew
   * - R3
     - At ENTRIES = 40 a sweep steps 20 chips. The base at chip 20 starts in bank 1 of row 1, so a pass
       needs three reads of one bank and a rotation. Bases rounded to 16 chips instead make sweeps overlap
       at 40 and leave gaps at 24.
     - high
     - Sweep s starts its integration (s x ENTRIES/2) mod 16 chips early, with its PN start moved back as
       far. Bases stay whole rows and the sweeps tile the range exactly.
     - sweep_edge
   * - R4
     - With toggle signalling, a core reset after an odd number of accesses clears the core's toggle but
       not the fabric's, so the core sees a new request and repeats the last write, which can start a
       search. A fabric reset with the request high makes the core run an access at address 0.
     - high
     - Four-phase level handshake whose idle state is the reset state. The core acts only on a rising
       request with its acknowledge low and waits for the request to be low after its reset. The fabric
       answers ERROR when the core is in reset and waits for the acknowledge to be low after its own reset.
       The held registers take no reset.
     - bridge_reset
   * - R5
     - HRESETn rises after fabric edge F0 and the master starts a write at F1. A two-stage synchronizer
       keeps the slave in reset until F3, so the write is lost and answered OKAY.
     - high
     - ``fabric_rst_n`` is HRESETn and resets the fabric flops directly. Only the core domain
       synchronizes it.
     - fabric_reset
   * - R6
     - A finger disabled while holding a symbol valid gets no clock edge during a short core reset. After
       re-enable the stale valid reaches the combiner and the output stays one symbol off.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the minimum reset length counts one
       gated edge.
     - reset_random
   * - R7
     - ENTRIES = 32, Nc = 64, M = 1, start at chip 4,032. The last pass reads row 256, which wraps to row
       0, so hypothesis 31 takes 15 of its 64 chips from the start of the slot.
     - medium
     - A start whose reads leave the 4,096-chip buffer is refused with ERROR and an error status, and
       nothing runs.
     - limits
   * - R8
     - M8 runs horizontally like the M1 and M2 rails, so a via stack lands on a rail only where an M8
       strap happens to lie over it, about 2 of 18 VDD rails. The other rails are left unconnected and
       the power grid check fails.
     - medium
     - Vertical M5 straps over the whole core, at most 20 um apart per net, joined to M8 at every crossing
       with the kit's cut pitches.
     - signoff grid and ir, run route-24: both nets connected, static drop 0.42% on VDD and 0.44% on
       VSS at TT. The M5-to-M8 via stacks break M6.W.2 and V7.M7.EN.1 (open).
   * - R9
     - The stage budget assumed SLVT flops. With RVT ``SDFHx1`` (97 ps to output, 36 ps setup at SS) and
       the derate on split clock branches a stage has about 667 ps instead of 730, and the east port
       about 357 ps.
     - medium
     - Flops and clock buffers are LVT, and the budgets are derived again from the Liberty figures in the
       specification.
     - placed timing at SS
   * - R10
     - An ungated SRAM clock draws 1.345 pJ per edge, about 3 mW per macro at 1.125 GHz, beyond the 2.0
       and 0.5 mW that the IR check assumes.
     - medium
     - Each SRAM wrapper gates its macro's clock with the chip enable.
     - signoff power with the workload activity, run route-24: 0.60 mW per sample bank and at most
       0.14 mW per result bank from their Liberty, before the 2.0 and 0.5 mW that the check adds.
   * - R11
     - Lanes, accumulate and register file, about 14,000 cells or 1,976 um2, in a band of 100 x 26 um east
       of the window reach 76% local density, so the file spills and its port buses stretch.
     - medium
     - Compact window under the pin channels, lanes from x of about 46 um, register file banks in a
       taller region east of the bank row. No region is planned above 60%.
     - placed density and congestion maps
   * - R12
     - Nothing ties a finger's PN start to the time base of the search results, so the host cannot place
       a finger on a path that the search found.
     - high
     - ``BEAT_COUNT`` is readable over AHB, buffer chip c is beat c, and a finger starts at the beat
       whose count equals its start beat.
     - finger_start
   * - R13
     - A search can start on a buffer that is still being filled, or a capture started during a search
       overwrites samples that the search is still reading.
     - high
     - A capture done status bit. A search start is refused until the capture is complete, and a capture
       start is refused while a search runs.
     - limits
   * - R14
     - At 63.5 chips of skew the early finger dumps its next symbol before the combiner has used the
       previous one, so its held product is overwritten.
     - high
     - Two held product registers per finger, chosen by symbol parity.
     - deskew
   * - R15
     - The host reads the result words while the next search ends and the banks swap, so one set mixes
       words of two searches without any sign of it.
     - medium
     - Every result read returns the number of its bank in bit 28, and the host reads the set again
       when that bit changes.
     - errors
   * - R16
     - At ENTRIES above 32 an accepted search with many sweeps has positions beyond the 10-bit field, so
       result positions wrap.
     - medium
     - A start with sweeps x ENTRIES above 1,024 is refused. At ENTRIES = 24 the range of 32 sweeps
       binds first.
     - limits
   * - R17
     - The fabric reset entered the core synchronizer straight from the port. Its bus input delay of
       1,250 ps exceeded the 888 ps bound on a path between the clocks, and placed timing at SS showed
       -535 ps of slack at the synchronizer's first stage.
     - medium
     - A ``fabric_clk`` register takes ``fabric_rst_n`` before the core synchronizer, so the crossing
       starts at a flop. The minimum length of ``fabric_rst_n`` is derived through that register.
     - placed timing at SS, fabric_reset
   * - R18
     - The done interrupts were raised from done levels that an accepted start cleared. The interrupt
       then depended on the level staying high longer than one fabric period. This was found by reading
       the RTL; the errors run's back-to-back starts (eight spacings) did not lose an interrupt on that
       design either, because the registered start path keeps the level high for about four core cycles.
     - low
     - Each search end and capture completion flips a toggle in the core. The fabric sets the interrupt on
       any change of the synchronized toggle, and ignores changes while it sees the core in reset, so no
       pulse width is assumed.
     - errors (back-to-back starts), reset_random
   * - S1
     - At 833 ps the reset entry fails and the usual levers do not close it. ``core_rst_n`` had
       +0.2 ps of setup at 888 ps and has about -27 ps at 833 ps. The port buffer and the two delay
       cells in front of the synchronizer are sized by the shift hold check at FF, which takes the
       input at the mean clock arrival with a minimum delay of 0. The functional bound is a
       ``set_max_delay -ignore_clock_latency``, so neither placement nor cell flavor gains the
       27 ps.
     - high
     - Both synchronizer stages are placed beside the port buffer and clocked from an early branch of
       the register tree, about 30 ps ahead of the mean arrival at SS and inside the port-register
       skew bound of 41.7 ps. Shift hold then passes with one delay cell instead of two, and the
       functional bound does not see the capture clock (``flow/reset_entry.tcl``). Since release 1.5
       the 1.125 GHz grade uses the same entry, because its new layout in run release-1.5 missed the
       bound by 10.0 ps with the two delay cells.
     - every run of the grade records the shift hold slack of ``core_rst_n`` at FF beside its func
       setup slack at SS: run 1200-trial -65.9 and +19.0 ps on global-route wires, run release-1.4's
       sign-off +30.4 and +13.7 ps, runs release-1.4b and release-1.4c +33.5 and +13.1 ps, run
       release-1.5b +42.1 and +6.5 ps (and +69.9 and +11.3 ps in the 1.125 GHz grade)
   * - S2
     - At 0.833 ns three core cycles last 2.499 ns against a fabric cycle of 2.5 ns, so the crossing
       phase of the testbench moves by 1 ps per fabric cycle. The runs that reset in every cycle and
       access after a reset then meet almost a single phase.
     - medium
     - The locked bench also runs with ``+period_ns=0.820``. The phase then moves by 40 ps per fabric
       cycle and passes through every phase in about 21 fabric cycles.
     - the grade's sign-off bench at 0.833 ns and ``make bench-period BENCH_PERIOD_NS=0.820`` in
       ``make signoff``, both passing in runs release-1.4, release-1.4b, release-1.4c and
       release-1.5b
   * - S3
     - Found by the bench runs of S2. With the frozen RTL at 0.820 ns the errors run failed, because a
       core-domain register write ended after 4 wait states at some clock phases where the interface
       gives 5 (``write 0x010 took 4 wait states, specified 5 to 5``). The run failed at 0.815, 0.820
       and 0.828 ns. It passed at 0.825 ns and from 0.830 to 0.888 ns only because of the phases that
       those runs visited, so with truly asynchronous clocks at 1.2 GHz an access can end after 4.
     - high
     - The grade is built from the frozen RTL with ``eco/grade_1200.patch``. The fabric side of the
       bridge accepts the acknowledge only after its request has been up for three fabric cycles,
       which a 2-bit count tracks, so a core-domain access keeps its 5 wait states at every phase. At
       888 ps the count never binds.
     - the locked bench at 0.815, 0.820, 0.833 and 0.888 ns on the patched RTL, the four-state run on
       the patched RTL, the grade's sign-off (equivalence, RTL checks, bench and mutants on the
       patched design), and ``make grade-bridge-proof``, which proves the acknowledge condition on
       the patched bridge with every input free. ``make grade-mutants`` runs the proof and the bench
       on six mutants of the patch. The proof catches all six, and the bench five, one of them only
       at 0.888 ns. The sixth (``ack_stuck_high``) is sign-off's survivor with ``bridge_ack`` stuck
       at 1 in the patched condition, which the bench cannot see because the acknowledge never comes
       after the third request cycle
