Mangrove-SRCH specification
===========================

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of the handset modem.
It captures 4,096 chips of a paging slot, correlates them against the short PN of up to 32 neighbor
pilots and keeps the two strongest positions of each pilot. Beside the searcher, four fingers demodulate
the live sample stream and hand 6-bit soft symbols and quick-paging indicator decisions to the Viterbi
decoder east of the block. The sooner a search ends, the sooner the modem sleeps, so the core clock runs
at 1.125 GHz (0.888 ns). A second speed grade runs it at 1.2 GHz (0.833 ns) in the same outline (see
1.2 GHz speed grade).

The block is one flat level, ``mangrove_srch``, in ASAP7 with six kit SRAM macros. You configure it and
read its results over a 32-bit AHB-Lite slave on the fabric clock. Ports, registers and the outcome of
every request that can meet another are given in *Mangrove-SRCH interface* (``interface.rst``). Chip
integration is covered in ``integration.rst``.

Units and data flow
-------------------

The search path runs west to east: capture, sample buffer, window, lanes, accumulate, register file,
peak sorter, result buffer and bus. The receive path runs along the south edge: the west input register,
the fingers, the combiner and the east output registers. Both paths start from the same input register.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Unit
     - Modules
     - Function
   * - West input register
     - ``mgv_west_input``
     - Registers ``west_valid`` and ``west_data`` once and presents them as ``beat`` and ``beat_data``
       to capture and to the fingers. No beat is presented while the core domain is in reset.
   * - Capture
     - ``srch_capture``
     - Packs four beats into one 64-bit word, writes 4,096 chips and keeps the beat counter.
   * - Sample buffer
     - ``srch_sample_buffer``, four ``mgv_sram_256x64``
     - Holds the slot. Chip ``c`` is in bank ``c[3:2]``, row ``c[11:4]``, bits ``16*c[1:0] +: 16``.
   * - Window
     - ``srch_window``
     - A load register filled from the four banks during a pass and a window that shifts two chips a
       cycle. Each holds the ``ENTRIES/2 + 15`` chips that the lanes reach in one pass.
   * - Lanes
     - four ``srch_lane``
     - Each lane despreads 16 chips a cycle at its own half-chip offset and sums them in a two-stage
       adder tree.
   * - Accumulate
     - four ``srch_accumulate``
     - Coherent add with 14-bit saturation, and the energy of each coherent dump with 18-bit saturation.
   * - Register file
     - four ``srch_regfile_bank``
     - ENTRIES entries of 46 bits in flops, one bank of ENTRIES/4 entries per lane, one read and one
       write port per bank.
   * - Sequencer
     - ``srch_sequencer``, ``srch_pn_gen``, ``srch_pn_jump``, ``srch_start_check``, ``srch_pkg``
     - I and Q short-PN generators, the jump to each sweep's start state, the pilot, sweep and pass
       counters, the window loads, and the start check.
   * - Peak sorter
     - ``srch_peak_sorter``
     - Keeps the two strongest positions of the current pilot across its sweeps.
   * - Result buffer
     - ``srch_result_buffer``, two ``mgv_sram_64x28``
     - Two banks in ping-pong. The bus reads the bank of the last completed search.
   * - Searcher top
     - ``srch_core``
     - Connects the searcher units and ends a search when the last result words are written.
   * - Fingers
     - four ``fngr_finger``
     - PN and Walsh generators, on-time despread, early and late correlation, code tracking, pilot
       filter and the held weighted products.
   * - Combiner
     - ``fngr_combiner``, ``fngr_top``
     - Sums the held products, rounds and saturates the soft symbol and decides the indicator.
   * - Bus
     - ``bus_ahb_slave``, ``bus_bridge_fabric``, ``bus_bridge_core``, ``bus_core_regs``,
       ``bus_fabric_status``
     - AHB-Lite slave, four-phase bridge into the core domain, core registers, fabric status and
       interrupt.
   * - Wrappers
     - ``mgv_clock_gate``, ``mgv_sync``, ``mgv_reset_sync``
     - Clock gate, level synchronizer and reset synchronizer. Every SRAM, clock gate and synchronizer
       is instantiated through its wrapper.

ENTRIES is the sizing parameter of the searcher, set in ``srch_pkg``. It may be any multiple of 4 from
24 to 40 and is set to 24, the value that comes nearest the planned size (see Area and outline). Every
searcher module takes it from the package, and ``SEARCH_ENTRIES`` reads it back.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Derived size
     - Definition
     - At ENTRIES = 24
   * - PASS_CYCLES
     - ``ENTRIES/4``, the cycles of one pass and the minimum revisit interval of an entry
     - 6
   * - WINDOW_CHIPS
     - ``ENTRIES/2``, the chips of delay that one sweep covers
     - 12
   * - WINDOW_ROWS
     - ``(16 + ENTRIES/2 + 15)/16``, integer division, the rows loaded for a pass
     - 2
   * - Window and load register
     - ``ENTRIES/2 + 15`` chips of 16 bits each
     - 27 chips, 432 bits
   * - Sweep shift ``r_s``
     - ``(s*ENTRIES/2) mod 16``, see Sweeps and hypotheses
     - 0, 12, 8 and 4 chips for ``s mod 4`` = 0, 1, 2 and 3

Searcher
--------

Configuration
~~~~~~~~~~~~~

A search runs over the captured slot with the settings below. The registers that hold them are listed in
the interface description.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Symbol
     - Register field
     - Meaning
   * - ``S_r``
     - start row, 8 bits
     - The search starts at chip ``S = 16*S_r`` of the buffer.
   * - ``Nc``
     - coherent select, 2 bits
     - Coherent length ``Nc = 64 << coh_sel`` chips (64, 128, 256 or 512).
   * - ``M``
     - dumps, 7 bits
     - Noncoherent dumps per sweep, 1 to 64.
   * - ``W``
     - sweeps, 6 bits
     - Sweeps per pilot, 1 to 32.
   * - ``P``
     - pilots, 6 bits
     - Pilots searched, 1 to 32, taken from the neighbor list in order ``j = 0 .. P-1``.
   * - ``phi_j``
     - neighbor ``j``, 15 bits
     - PN index of pilot ``j`` at chip ``S``.

One sweep integrates ``N = Nc*M`` chips in ``N/16`` passes. A coherent interval is ``Nc/16`` passes.

Sweeps and hypotheses
~~~~~~~~~~~~~~~~~~~~~

A sweep covers ENTRIES hypotheses. Hypothesis ``h`` (0 to ENTRIES-1) is a delay of ``h`` half chips
inside the sweep's window of ENTRIES/2 chips. Sweep ``s`` (0 to W-1) of pilot ``j`` is defined by::

   r_s    = (s*ENTRIES/2) mod 16
   base_s = S + s*ENTRIES/2 - r_s          (a multiple of 16)
   t_s    = (phi_j - r_s) mod 32768

For data chip ``m`` (0 to N-1) of the sweep, hypothesis ``h`` takes sample ``h & 1`` of beat
``base_s + m + (h >> 1)`` and despreads it with the PN chips of index ``t_s + m``. The shift ``r_s`` moves
the integration and the PN start back by the same number of chips, so that every window base is a whole
row at any ENTRIES and the sweeps tile the delay range without gap or overlap.

The position of hypothesis ``h`` in sweep ``s`` is ``pos = s*ENTRIES + h`` half chips. A path found at
``pos`` means that the chip of PN index ``phi_j + k`` has its on-time sample at half chip
``2*(S + k) + pos``, counted from the first sample of buffer chip 0. The interface description shows how
you place a finger on such a path.

Despread and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``(sI, sQ)`` has 4-bit two's-complement components. A PN chip bit of 0 stands for +1 and a bit of
1 for -1. With ``pI`` and ``pQ`` the I and Q chips::

   yI = sI*pI + sQ*pQ
   yQ = sQ*pI - sI*pQ          (each from -16 to 16)

Pass ``p`` of a sweep covers data chips ``16p`` to ``16p+15`` and lasts PASS_CYCLES cycles. In cycle ``k``
of the pass, lane ``l`` computes hypothesis ``4k + l`` over the same 16 chips, so lane ``l`` always serves
the entries that are congruent to ``l`` modulo 4. The lane sums give ``corrI`` and ``corrQ``, each from
-256 to 256. Each entry is then updated:

1. At the first pass of a sweep the entry reads as zero (``cI = cQ = 0``, energy 0).
2. ``cI = sat14(cI + corrI)`` and ``cQ = sat14(cQ + corrQ)``, where ``sat14`` saturates to -8192 and 8191.
3. At the last pass of each coherent interval (a dump), the energy grows by the magnitude of the new
   coherent sums, ``energy = sat18u(energy + max(|cI|, |cQ|) + (min(|cI|, |cQ|) >> 1))``, and ``cI`` and
   ``cQ`` are written back as 0. ``sat18u`` saturates at 262,143.

An entry holds ``cI`` in bits ``[13:0]``, ``cQ`` in ``[27:14]`` and the energy in ``[45:28]``.

No input can make either saturation act at the buffer's size. With 4-bit samples ``yI`` and ``yQ`` lie
from -16 to 16, and each reaches 16 for one pair of PN chips only. A coherent interval of at most 512 chips
therefore stays within -8,192 and 8,192, and it could exceed 8,191 only if the short PN held that pair for
all 512 chips. Neither sequence has a run longer than 15 chips, so the coherent sums never leave the 14-bit
range. Each dump adds at most 24 ``Nc``, so the energy of a sweep is at most 24 ``N``, which is 96,768 at the
longest sweep that the start check allows and well below 262,143. The saturating logic is kept as the requirements state
it, but no test reaches it.

Peaks and result words
~~~~~~~~~~~~~~~~~~~~~~

In the last pass of each sweep the peak sorter takes the four final energies of every cycle from the
write-back stream. Over all sweeps of pilot ``j`` it keeps peak 0, the highest energy, and peak 1, the
highest energy among the other positions. A tie goes to the smaller position in both cases. At the end of
the pilot it writes two 28-bit words, ``{energy[17:0], pos[9:0]}``, to the bank that the search fills:
peak 0 at word ``2j`` and peak 1 at word ``2j+1``. Words of pilots ``j >= P`` are not written and keep
their old content.

A search ends when the last pilot's words are written. The bank it filled then becomes the readable bank,
and the other bank is filled by the next search.

Start check
~~~~~~~~~~~

A search start is refused if any of the following holds. A refused start returns ERROR, sets the
configuration error status and changes nothing else.

* ``M`` is 0 or above 64, ``W`` is 0 or above 32, or ``P`` is 0 or above 32.
* ``W*ENTRIES > 1024``, because the position has 10 bits. At ENTRIES = 24 this rule cannot bind, because
  ``W`` is at most 32 and 32 x 24 = 768.
* The last row read lies past row 255, where the last row read is
  ``base_(W-1)/16 + N/16 + WINDOW_ROWS - 2``. Every sample that the search reads must lie inside the
  4,096-chip buffer, and a read never wraps.
* The capture is running, or no capture has completed since the last capture start or core reset.
* A search is running.

The longest sweep that the buffer allows is ``N`` = 4,032 chips (``Nc`` = 64 and ``M`` = 63), from
``S_r`` = 0 with up to 6 sweeps.

Throughput
~~~~~~~~~~

The lanes run in every cycle from the first pass of a search to its last, with no bubble between passes,
sweeps or pilots. A search therefore takes exactly ``P*W*(N/16)*PASS_CYCLES`` lane cycles, and each lane
cycle computes 4 x 16 = 64 chip-hypotheses. The window load for pass ``p+1`` is requested in the first cycle
of pass ``p`` and completes within PASS_CYCLES-1 cycles, and a prime pass before the first lane cycle
loads the first window. Search busy is high for ``P*W*(N/16)*PASS_CYCLES`` + 23 core cycles. The 23
cycles hold the prime pass, the pipeline and the result writes.

Short PN and Walsh codes
------------------------

The I and Q short-PN sequences are those of "Physical Layer Standard for cdma2000 Spread Spectrum
Systems", section "Quadrature Spreading". Their characteristic polynomials are::

   PI(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1
   PQ(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1

so that::

   i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2)
   q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^ q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3)

One 0 is inserted after the run of 14 zeros, so each sequence has period 32,768 and holds one run of 15
zeros. Index ``t = 0`` is the 1 that follows the 15 zeros.

The generator state at index ``t`` holds the 15 chips ``a(t)`` to ``a(t+14)``, with bit ``i`` equal to
``a(t+i)`` and bit 14 the newest. One step computes ``a(t+15)`` from the recurrence and shifts it in as the
new bit 14. Two states are exceptions. The state with only bit 0 set (``t = 32752``) gives 0, which is the
inserted zero, and the all-zero state (``t = 32753``) gives 1.

The jump unit computes ``state(t) = L^u(w0)``, where ``L`` is the plain LFSR step, ``w0 = state(0)``,
``u = t`` for ``t <= 32752`` and ``u = t - 1`` for ``t >= 32754``. ``state(32753)`` is all zeros. The unit
applies 15 conditional steps by constant matrices, one for each bit of ``u``.

A finger uses Walsh codes of 64 chips. For code ``w`` and chip ``c`` of the symbol (0 to 63),
``W_w(c) = parity(w & c)``, where 0 stands for +1 and 1 for -1.

Fingers and combiner
--------------------

Finger operation
~~~~~~~~~~~~~~~~

A finger is armed by a write of its control register with enable set. It starts at the beat whose beat count
equals its start beat. Its first chip has its on-time sample in sample ``start_phase`` of that beat, has
generator states ``pn_i`` and ``pn_q``, is chip ``start_chip`` of its Walsh symbol, and that symbol has
parity ``start_parity``. The parity alternates from one symbol to the next. Each later chip has its on-time
sample two half chips after the previous one, except after a slip. A beat can therefore give a finger zero,
one or two chips.

For every chip with on-time sample ``s`` and PN chips ``(pI, pQ)``, the finger despreads ``y`` as the
searcher does and accumulates three complex sums over the symbol::

   P += y
   D += W_data(c) * y
   Q += W_qp(c) * y

Each component is 12-bit signed and cannot overflow in 64 chips. The early and late samples of the same
chip lie half a chip before and after the on-time sample and are despread with the same PN chip into
``E`` and ``L``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - On-time sample
     - Early sample
     - Late sample
   * - beat ``b``, sample 0
     - beat ``b-1``, sample 1
     - beat ``b``, sample 1
   * - beat ``b``, sample 1
     - beat ``b``, sample 0
     - beat ``b+1``, sample 0

After a core reset, an early sample before the first beat taken is 0.

The on-time sums are despread in the cycle after the beat that carries the on-time sample, at either
phase. The early and late sums run one beat behind on a delayed copy of the PN chip, because only the
tracking loop reads them.

Symbol dump and held products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At chip ``c = 63`` the finger dumps symbol ``n``. With ``Fp`` the pilot filter value before this symbol's
update and ``k = filter_code + 1``::

   prod_d = DI*FpI + DQ*FpQ
   prod_q = QI*FpI + QQ*FpQ
   pe     = FpI^2 + FpQ^2
   F      = F + ((P - F) >>> k)      per component, arithmetic shift (floor)

``F`` is 12-bit signed and starts at 0 when the finger is armed. The triple ``(prod_d, prod_q, pe)`` goes
into the held product register of the symbol's parity and sets its valid bit. ``P``, ``D`` and ``Q``
restart. A first, partial symbol is dumped in the same way. Two registers per finger, chosen by symbol
parity, keep an early finger's product until the combiner has used it, up to the largest skew between
combined fingers that the interface description allows.

Code tracking
~~~~~~~~~~~~~

When ``E`` and ``L`` of symbol ``n`` are complete, one beat after the dump::

   metric = mag(E) - mag(L),   mag(X) = max(|XI|, |XQ|) + (min(|XI|, |XQ|) >> 1)
   acc    = sat18s(acc + metric)

``sat18s`` saturates to -131,072 and 131,071. If tracking is enabled and ``acc >= track_thresh``, the
finger slips early and ``acc`` returns to 0. Otherwise, if tracking is enabled and
``acc <= -track_thresh``, it slips late and ``acc`` returns to 0. A slip moves the on-time sample of chip 0
of symbol ``n+2`` by one half chip from its normal place, earlier for an early slip and later for a late
slip. The net slip count, in half chips, counts a late slip as +1 and an early slip as -1. It restarts at
0 when the finger is armed. ``acc`` starts at 0 when the finger is armed.

Combiner and indicator
~~~~~~~~~~~~~~~~~~~~~~

The participating fingers are those that are enabled and have started. A finger joins at the release stage
(cycle 5 of Pipeline and latency) of its start beat, in step with the products of its first chip, and
leaves at the edge that stops or re-arms it. The combiner has an expected parity ``e``. When at least one
finger participates and every participating finger holds a valid product of parity ``e``, the combiner
releases them. It sums ``prod_d``, ``prod_q`` and ``pe`` over them into ``sum_d``, ``sum_q`` and
``sum_e``, clears those valid bits and inverts ``e``. The soft symbol is::

   soft = sat6s((sum_d + (shift ? 1 << (shift - 1) : 0)) >>> shift)

which rounds half up and saturates to -32 and 31. ``shift`` is the 5-bit combiner shift that is set when
the symbol is released.

Over each indicator period of ``ind_period`` combined symbols (1 to 16) the combiner sums ``SQ``, the
``sum_q`` values, and ``SE``, the ``sum_e`` values. At the end of the period it decides::

   ind = (SQ >= ((ind_thresh * SE) >> 8))

with ``SQ`` signed and ``ind_thresh`` a 12-bit unsigned value. The sums are exact, with no overflow at any
stage. The decision goes out with ``east_ind_valid`` for one cycle.

The combiner restarts only when its enable goes from 0 to 1. ``e`` then returns to 0 and a new indicator
period begins, and a partial period from before is dropped. A write of ``COMBINER_CTRL`` with the enable
already set changes only the shift, from the next release. While the enable is 0 the combiner releases
nothing, but the fingers go on dumping. Each new symbol overwrites the held product of its parity and
leaves its valid bit set. Symbols released before the enable fell still leave the east port.

If the enable rises after the fingers have dumped symbols, the combiner at once releases whatever they hold
for parity 0 and then for parity 1. Those products can be of different symbols or out of order, so you
enable the combiner before the latest finger's first symbol ends, as the interface description shows.

Pipeline and latency
--------------------

A symbol's last sample is the on-time sample of the last chip of the latest participating finger. Counted
from the core clock edge that samples the beat holding it at the west port, the soft symbol leaves the
east port as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Cycle
     - Stage
     - Place
   * - 1
     - West input register
     - west edge
   * - 2
     - On-time despread
     - finger
   * - 3
     - Weight multiply of the chip by the pilot filter value ``Fp``
     - finger
   * - 4
     - Accumulate with the Walsh signs, symbol dump and hold
     - finger
   * - 5
     - Release and sum of fingers 0 and 1 and of fingers 2 and 3
     - combiner
   * - 6
     - Sum of the two pairs
     - combiner
   * - 7
     - Round and saturate
     - combiner
   * - 8
     - East output register
     - east edge

A finger weights each chip as it arrives, with the filter value of the chip's symbol, so that its held
products are complete one cycle after the last chip. The sums over a symbol equal ``prod_d`` and
``prod_q`` as defined above.

The latency is 8 core cycles for every symbol whose last dump comes while the combiner is enabled, for
beats at any spacing down to one a cycle, at either phase and across slips. The exception is a symbol in
progress when the latest finger is stopped or re-armed while the combiner waits for its product. The
combiner releases that symbol at the stop, outside the fixed latency, and later symbols have the fixed
latency again. The limit is 10 cycles, which leaves two cycles for wire stages across the die if placement needs them. The latency
must stay fixed, because the Viterbi decoder and the slot timer count on it.

In the searcher, lane ``l`` reads entry ``4k + l`` in cycle ``r`` and writes it back at the end of cycle
``r+3``, so the new value is visible to a read in cycle ``r+4``. The four cycles hold the read register,
the coherent add, the magnitude and the energy add. The same entry returns every PASS_CYCLES cycles, which
is more than these four, so no forwarding is needed. The worst setup slack of each port is reported at
the slow corner bit by bit (``make rf-slack``). Write bit ``b`` of lane ``l`` is timed from the write
registers of ``u_accumulate_<l>`` into the entry registers ``u_bank_<l>.entry[46*row + b]``, and read
bit ``b`` from those entry registers into the accumulate stage. The row select of each bank, from its
read row register through the read multiplexer into the accumulate stage, is reported beside the
read ports. A bit without a timed path fails the report.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 18 42

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - 4 sample banks
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Chip ``c`` in bank ``c[3:2]``, row ``c[11:4]``, four chips a word.
   * - 2 result banks
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - Word ``2j + i`` is peak ``i`` of pilot ``j``. The banks alternate between searches.

Both macros have their pins on the west edge on M4 and obstruct M1 to M4. Their models give read data
218 ps after the clock and want 50 ps of setup. Both have only a typical view, so sign-off derates them by
10%, and every figure below that uses their timing or power is an estimate. Read data appears in the cycle
after a chip-enabled clock and holds until the next one, because each wrapper gates its macro's clock
with the chip enable. The kit's model of ``fakeram_256x64`` ORs writes into the old word and sign-off
corrects it, and ``fakeram7_64x28`` ships an empty stub, so the simulations use the project's own models
in ``sim/``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - func period
     - shift period
     - Drives
   * - ``core_clk``
     - 0.888 ns
     - 10 ns
     - Everything except the bus front end.
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, fabric side of the bridge, status and interrupt.

The clocks are asynchronous in both modes. Uncertainty is 27 ps for setup and 8 ps for hold, with 5%
early and late derates on cells and nets. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

Every control flop is reset synchronously, because the ASAP7 scan flop has no asynchronous reset. Pure
datapath registers whose contents a reset valid bit qualifies take no reset, and neither do the
synchronizer stages and the fabric's edge detectors. ``core_rst_n`` is asynchronous at the port and enters
a two-stage synchronizer in the core domain. The fabric sees the core's synchronized reset through a
two-stage synchronizer of its own. ``fabric_rst_n`` is the bus HRESETn, synchronous to ``fabric_clk``, so
the fabric flops take it directly and leave reset on the same edge as the bus master. The core sees it
through one ``fabric_clk`` register and then a two-stage synchronizer. The register is needed because the
port's input delay of 1,250 ps is more than the 888 ps allowed for a path between the clocks, so the
crossing must start at a flop. Every clock gate's enable is ORed with its domain's reset, so gated flops
receive a clock edge while the reset is asserted.
The SRAM wrappers gate with the chip enable alone, because a macro has no reset state. What each reset
does and its minimum length are given in the interface description.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1, both clocks run at
100 MHz, every clock gate is held open through its test enable and the synchronized resets are held
inactive by ``test_mode``. The scan capture cycle, with ``test_mode`` at 1 and ``scan_en`` at 0, is
a third mode of the constraints, ``capture``, which the project's own script times and sign-off does
not (section Scan capture).

In func mode ``core_rst_n`` is bounded to 888 ps from the port, with the 444 ps input budget counted
from the mean clock arrival, and has no hold check. In scan shift it is an ordinary input of the shift
clock, with a hold check against a minimum input delay of 0. Both synchronizer stages are clocked
from a buffer of their own, which the flow aims at 30 ps ahead of the mean register clock arrival at
SS, and one SLVT ``BUFx2`` stands in front of the first stage (see Reset entry). Sign-off checks both.

Scan
~~~~

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 are in the core domain and
chain 7 in the fabric domain, so no chain crosses a clock. The scan ports stand in the RTL with the
outputs tied low. After floorplan a script replaces the flops with ``SDFHx1_ASAP7_75t_L``, and after global
placement it stitches the chains by location. The scan flop has only a QN output, so a chain may invert.
No chain ends on the first stage of a synchronizer.

Once the clock tree is built, each chain keeps its flops and its last stage and is ordered again so that
the stages of one leaf buffer follow each other, leaf after leaf in the order of the location stitch. A
QN-to-SI link inside one leaf sees no clock skew, while a link between two leaves sees their skew and the
derated branches below their common point. At the fast corner the flop's clock-to-QN (about 29 ps) less
the SI hold time (up to 12 ps) and the 8 ps hold uncertainty leaves about 10 ps, which a link between
leaves does not keep. The location stitch of run route-24 drew 6,318 hold buffers in the tree step, about
four in five of them on scan inputs (``scripts/hold_population.tcl``). The leaf order reduced the links
between leaves from 3,875 to 960 in run close1.

Scan capture
~~~~~~~~~~~~

In the capture cycle of a scan pattern ``test_mode`` stays 1 and ``scan_en`` is 0, so every flop loads
its functional input. The tester runs both clocks at 100 MHz, as in shift. Mode ``capture`` of the
constraints times this cycle with the uncertainty and derates of the other modes, with maximum port
delays of 40% of the period as in shift, and with the same crossing bounds. Sign-off does not read the
mode. You time it with ``make capture-timing`` after a full sign-off run, because it reads that run's
extracted parasitics and Liberty copies. It times setup at SS and hold at SS and FF, and fails on a
negative slack, on any check_setup warning (unclocked registers, unconstrained endpoints), on a
missing input or report section and on a result line it cannot read.

``test_mode`` forces the outputs of both reset synchronizers high, as in shift, so the core domain
sees neither ``core_rst_n`` nor its copy of ``fabric_rst_n``. The synchronizer stages are scan flops
and still capture, but their outputs are masked. ``fabric_rst_n`` itself is not gated, because the
fabric flops take it directly. It is an ordinary input of ``fabric_clk`` in capture, and a pattern
can drive it either way. The fabric's status synchronizer of the core reset samples the forced level,
so the fabric sees the core out of reset.

Every clock gate takes ``scan_en`` as its test enable, so in capture all 17 gates follow their
functional enables. These are the capture, window and lane gates and the four register-file gates of
``srch_core``, the four finger gates of ``fngr_top`` and the six SRAM gates. The first eleven also
have a reset term in their enable, and it is 0 while the synchronized reset is forced inactive. A
register behind a closed gate keeps its value through the capture pulse, so the pattern generator
must model the gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - func
     - capture
   * - ``core_rst_n`` to the first synchronizer stage
     - 888 ps from the port, no hold check
     - ordinary input with 4 ns of input delay, hold checked against a minimum delay of 0, as in
       shift
   * - Synchronized core reset to its loads, the gate enables among them
     - 2,867 endpoints at SS
     - none beyond the stage's own scan link
   * - Core copy of the bus reset to its loads
     - 5 endpoints at SS
     - none beyond the stage's own scan link
   * - Synchronized core reset into the fabric status synchronizer
     - crossing, 888 ps
     - constant, not timed
   * - Functional enables of the 17 clock gates
     - timed
     - timed
   * - Scan links, QN to SI
     - timed, because the SI checks of the scan flop do not depend on SE
     - timed
   * - Ports
     - budgets of Port budgets
     - 4 ns in and out

Capture therefore times a subset of the functional paths at a longer period, plus the reset pin's
hold check. The crossings keep their 888 ps bound and their cut hold checks. ``test_mode`` acts only
on the outputs of the two reset synchronizers and ``scan_en`` only on the scan inputs and the test
enables. The synchronizers, the bridge registers and the four-phase handshake are the same logic as in
func, so the reasons for the bound still hold, and the bound does not depend on the period. The
crossing slacks are therefore those of shift. The cut hold checks are safe only while a capture cycle
pulses one clock, so the pattern generator must not capture both domains in the same cycle.

Hold is as in func. The worst hold paths are on the west input register and on scan links, which
``test_mode`` does not reach. Against func, 13 endpoints at SS and 14 at FF change their hold slack,
and the lowest of them keeps 76.2 ps at SS and 32.6 ps at FF. The largest loss is on ``u_bridge_core.ready``, from 90.8 to 85.9 ps at
SS. ``test_mode`` turns one input of the AO221 in front of it from 1 to 0, and the Liberty delay from
C to Y for that input state is 4.9 ps shorter. The reset pin's hold check, which func cuts, has
+37.1 ps at SS and +22.2 ps at FF.

Run release-1.2 timed its routed layout in mode capture with both clocks at 10 ns, as part of
``make signoff``. Read the same way in mode func, the same script gives the sign-off figures (+0.2 ps
setup at SS, +20.5 ps hold at SS and +7.3 ps at FF).

.. list-table:: Worst slack in mode capture, run release-1.2 (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Endpoints
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``core_clk``
     - +688.9
     - +20.5
     - +7.3
   * - ``fabric_clk``
     - +461.6
     - +40.4
     - +15.0
   * - Path group ``core_clk``
     - +5,728.4
     - +20.5
     - +7.3
   * - Path group ``fabric_clk``
     - +5,618.0
     - +40.4
     - +15.0
   * - Path group of the crossing bounds
     - +461.6
     - no hold check
     - no hold check

The setup figures of the two clocks are crossings. Into ``core_clk`` the worst path runs from the
fabric's ``bridge_wdata[23]`` to the core's ``access_wdata[23]``, and into ``fabric_clk`` from the
core's ``bridge_error`` to ``ahb_hrdata[21]``. The path groups of the clocks are led by port paths
(``west_valid`` into the west input register and ``fabric_rst_n`` into a fabric register). The worst
hold paths run from ``west_data[5]`` (SS) and ``west_data[10]`` (FF) into the west input register
and, in ``fabric_clk``, along scan links into ``u_status_sync`` (SS) and ``u_bridge_fabric`` (FF).

Floorplan
---------

The die is 210.06 x 105.03 um, 2:1 with its long side west to east. This is the outline that the
synthesized cell and macro area gave at 53% starting utilization at RTL freeze (see Area and outline),
and the flow holds it fixed, so a change of synthesis settings cannot move it. The core lies
1.08 um inside the die on every side, from (1.08, 1.08) to (208.98, 103.95), on whole rows and sites.
Coordinates are in um from the south-west corner of the die and are read from the placed database of run
route-24.

The flow places four things by script: the SRAM macros with their halos and channel blockages, the pins,
the power grid (see Power grid) and the SRAM clock gates. The platform's tap cell step places the tap and
end cells in every row. Every other cell, 63,770 in run route-24, is placed by global and detailed
placement at a target density of 0.60. No region, fence or group holds a unit, so the unit extents below
are results of the placer and can change from one run to the next.

.. figure:: layout.png

   Placed cells of the 1.125 GHz grade in run release-1.5b colored by unit, with the six SRAM macros and
   the signal pins by group (drawn by ``scripts/render_layout.py --floorplan``)

Macros
~~~~~~

The macro placement script finds the four ``fakeram_256x64`` and the two ``fakeram7_64x28`` instances by
master and stops if either count differs. Macro origins snap to 2.16 um in y, which is whole rows and whole
M4 pitches, so every SRAM pin lies on an M4 track. In x they snap to the site.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Macro
     - Orientation
     - x
     - y
   * - Sample bank 0
     - MY
     - 1.08 to 17.80
     - 60.48 to 102.48
   * - Sample bank 1
     - R0
     - 27.81 to 44.53
     - 60.48 to 102.48
   * - Sample bank 2
     - MY
     - 48.49 to 65.21
     - 60.48 to 102.48
   * - Sample bank 3
     - R0
     - 75.22 to 91.94
     - 60.48 to 102.48
   * - Result bank 0
     - R0
     - 194.35 to 208.98
     - 56.16 to 62.16
   * - Result bank 1
     - R0
     - 194.35 to 208.98
     - 66.14 to 72.14

The sample banks stand in one row along the north edge from the west corner. The snap leaves their top
1.47 um below the core edge. Banks 0 and 2 are mirrored, so that banks 0 and 1 face one pin channel of
10 um (x 17.80 to 27.81) and banks 2 and 3 another (x 65.21 to 75.22), while banks 1 and 2 stand back to
back 3.96 um apart, two halos less one site. The result banks stand flush with the east core edge, one
above the other and 3.98 um apart, with their pins toward the sorter in the west. The upper one ends at
y 72.14, 31.8 um below the north core edge, which leaves the north-east corner to the bus.

Every macro has a 2 um halo. Soft blockages keep the placer out of the two pin channels and their mouths,
at x 19.80 to 25.80 and 67.21 to 73.21 from y 54.48 up to the core edge, because logic placed there makes
the SRAM pin nets overflow where the channels open into the core.

Pins
~~~~

Both grades place every pin from ``flow/pins_1125.tcl``, which ``make grade-pin-file`` writes from the
final database of the 1.125 GHz layout of release 1.3, so a new synthesis moves no pin and both grades
fit one place on the chip. In a build without the file, the pin placement script gives each group of
ports a region on one edge, as a fraction of the die's side, and keeps every bus together and in bit
order, and the pin placer chooses each pin's slot inside its region, next to the cells it connects.
The file holds the pins that this placed. West and east pins are on M4, north and south pins on M5.

.. list-table::
   :header-rows: 1
   :widths: 36 10 27 27

   * - Ports
     - Edge
     - Region
     - Placed (``flow/pins_1125.tcl``)
   * - ``west_valid``, ``west_data`` (17 pins)
     - west
     - y 46.21 to 58.82 (44% to 56%)
     - y 57.23 to 58.76
   * - ``east_sym_valid``, ``east_sym``, ``east_ind_valid``, ``east_ind`` (9 pins)
     - east
     - y 5.25 to 31.51 (5% to 30%)
     - y 5.29 to 5.87 (symbols) and 30.06 to 30.44 (indicator)
   * - ``ahb_*`` (87 pins)
     - north
     - x 140.74 to 205.86 (67% to 98%)
     - x 177.52 to 190.57
   * - Clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (22 pins)
     - south
     - x 88.23 to 121.83 (42% to 58%)
     - x 88.24 to 121.74

On the south edge ``core_clk`` and ``scan_en`` are at x 88.24 and 88.33, the scan inputs at 107.44 to
108.11, the scan outputs at 120.49 to 121.16, and ``core_rst_n``, ``test_mode``, ``fabric_rst_n`` and
``fabric_clk`` at 121.45 to 121.74.

SRAM clock gates
~~~~~~~~~~~~~~~~

Before the clock tree is built, the clock tree preparation script moves the clock gate of each SRAM
wrapper next to its macro's clock pin, 0.3 um outside the halo on the pin side and in the row of the pin,
and sizes it to ``ICGx4_ASAP7_75t_L``, because the gate drives the 25 fF clock pin alone and any wire
after it delays the macro clock only. In run route-24 the sample banks' gates stand in the pin channels at
y 102.06 (x 20.09, 24.35, 67.50 and 71.77) and the result banks' gates at x 190.89 (y 61.83 and 71.82).

Unit extents
~~~~~~~~~~~~

Each register, clock gate and macro belongs to the unit named in its instance path. A logic cell, or
one of the eight registers that synthesis left without a name, is given to the unit that owns most of the
registers within two levels of its fan-in and fan-out, and a tie goes to the unit with more of them at the
first level. The search stops at registers, clock gates and macros and skips clock pins. In run route-24,
1,872 of these 55,697 cells (3.4%) stay unattributed, 142 with no register within two levels and 1,730
tied. The 90% box trims 5% of a unit's cell centers at each side in x and again in y, so it holds fewer
than 90% of them, 81% to 88% for every unit of more than ten cells. The bounding box holds all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 11 10 17 17 23

   * - Unit
     - Registers
     - Cells
     - 90% box, x
     - 90% box, y
     - Bounding box
   * - West input register
     - 17
     - 299
     - 6.7 to 131.5
     - 46.6 to 68.2
     - (1.6, 40.8) to (171.0, 84.0)
   * - Capture
     - 111
     - 568
     - 95.2 to 173.1
     - 63.9 to 93.6
     - (94.3, 50.5) to (175.3, 101.5)
   * - Sample buffer
     - 0
     - 173
     - 25.5 to 138.6
     - 80.1 to 101.4
     - (24.4, 77.5) to (157.7, 102.1)
   * - Window
     - 877
     - 6,035
     - 10.3 to 73.5
     - 31.5 to 56.6
     - (6.4, 28.6) to (157.9, 98.8)
   * - Lanes
     - 479
     - 2,466
     - 19.3 to 74.0
     - 18.5 to 39.8
     - (10.0, 6.2) to (94.3, 54.8)
   * - Accumulate
     - 664
     - 4,670
     - 13.7 to 89.8
     - 5.8 to 42.0
     - (5.8, 1.1) to (104.9, 51.0)
   * - Register file
     - 1,132
     - 5,769
     - 5.5 to 101.5
     - 2.8 to 50.4
     - (1.2, 1.1) to (115.8, 66.2)
   * - Sequencer
     - 468
     - 2,508
     - 94.2 to 178.6
     - 57.6 to 102.5
     - (76.5, 48.9) to (197.7, 104.0)
   * - Peak sorter
     - 259
     - 1,055
     - 95.7 to 128.8
     - 20.7 to 57.6
     - (51.1, 6.8) to (188.9, 63.7)
   * - Result buffer
     - 9
     - 159
     - 123.4 to 192.3
     - 36.3 to 67.1
     - (109.9, 27.8) to (193.2, 72.1)
   * - Searcher top
     - 126
     - 399
     - 34.1 to 135.8
     - 37.4 to 80.3
     - (14.0, 28.1) to (171.1, 90.5)
   * - Fingers
     - 2,228
     - 27,149
     - 107.3 to 192.7
     - 6.1 to 96.8
     - (88.7, 1.1) to (207.5, 103.7)
   * - Combiner
     - 522
     - 4,370
     - 107.8 to 206.3
     - 3.6 to 77.6
     - (99.3, 1.1) to (208.9, 89.9)
   * - AHB slave
     - 52
     - 262
     - 171.8 to 191.7
     - 99.2 to 103.5
     - (134.5, 47.5) to (193.3, 104.0)
   * - Bridge
     - 128
     - 710
     - 164.2 to 190.1
     - 64.7 to 103.3
     - (142.5, 1.9) to (196.2, 104.0)
   * - Core registers
     - 967
     - 5,253
     - 139.8 to 196.3
     - 64.4 to 95.2
     - (115.6, 51.8) to (200.9, 99.1)
   * - Fabric status
     - 19
     - 43
     - 168.9 to 192.4
     - 99.0 to 102.5
     - (166.1, 85.3) to (193.5, 103.7)
   * - Reset synchronizers
     - 5
     - 10
     - 127.7 to 169.6
     - 1.2 to 100.0
     - (127.6, 1.1) to (170.3, 100.2)

The units follow Units and data flow, with the bus split into its four parts. The sample buffer is the
four SRAM wrappers and their clock gates, and the result buffer also holds its read address and bank
select. The bridge includes the request and acknowledge synchronizers, and the fabric status the status
synchronizers. The cells include the buffers that placement added. A cell count here measures the
attribution rather than the unit's size. Logic between two units goes to the side with more registers,
so the lanes keep 2,466 cells and the window takes 6,035, against 7,425 and 3,761 at synthesis (see Area
and outline).

The placer put the searcher's datapath in the south-west under the bank row, with the window nearest the
banks, the lanes and the accumulate stages below it and the register file along the south edge. The
fingers take the middle of the die from x 107 to 193 over almost its full height, and the combiner the
south-east corner beside the east pins. The core registers, the bridge, the AHB slave and the fabric
status fill the north-east under the AHB pins, with the sequencer between them and the bank row. Capture
lies east of the bank row, from x 95 to 173. The 17 west input registers stand at x 96.6 to 126.8, so the
input register is not within the 30 um of the west pins that Port budgets assumes. The west input paths
still met their budget in the sign-off of run route-24.

Power grid
----------

Signals use M1 to M7, and the router starts at M2. The supply mesh is on M8 (horizontal) and M9
(vertical), and the supply pins are the M9 straps. M1 and M2 carry the horizontal cell rails. Because M8
is horizontal like the rails, the rails reach the mesh through vertical M5 straps over the whole core,
joined to M8 by a stacked via at every crossing. The SRAM grids tie the macros' M4 supply pins to M5
straps above them, which stack up to the same M8 straps. ``flow/pdn.tcl`` builds the grid.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Layer
     - Width
     - Pitch per net
     - Set by
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - the cell rows
   * - M5 straps
     - 0.12 um
     - 5.4 um
     - both nets must cross each 6 um SRAM pin channel
   * - M8 straps
     - 0.544 um
     - 5.4 um
     - stack legality (below), and both nets crossing each 6 um result bank
   * - M9 straps (pins)
     - 1.6 um
     - 10.8 um
     - the top level's share of the drop

Each M5-to-M8 stack lands on M6 and M7 pads as tall as the M8 strap. M6 may be at most 0.64 um tall
(rule M6.W.2), and 0.544 um is the widest M6 width below that, so the M8 straps are 0.544 um. The stacks
have six cuts on each of V5, V6 and V7 at the kit's 78 nm pitch. Six cuts leave every V7 cut 11 nm
inside the M7 pad at both ends (rule V7.M7.EN.1), where a full column of seven would sit flush with it.
The M8-to-M9 crossings carry arrays of 5 x 14 cuts at a pitch of 114 nm.

IR budget
~~~~~~~~~

The static drop must stay within 2% of the supply on VDD and again on VSS, at the power of the
sustained workload, with 2.0 mW for each sample bank and 0.5 mW for each result bank. The block is one
level, and sign-off feeds it over its M9 pins, so the whole 2% is measured from those pins. The drop along
the M9 straps to the chip's bumps belongs to the top level.

The workload draws 39.6 mW at the typical corner (run route-24), 56.6 mA at 0.7 V, or 2.65 uA per um2
over the core. A factor of 1.5 for the densest and busiest regions gives a local density ``J`` of
4.0 uA per um2. A strap of width ``w`` and sheet resistance ``R`` that collects the current of a band
``p`` wide and is fed every ``L`` drops ``J*p*L^2*R/(8*w)`` at its middle. A stack carries ``J*p*L``. The
sheet resistances are those of the sign-off extraction (0.463 ohm on M5, 0.401 on M8 and M9) and the cut
resistances 11.8 ohm (V5) and 8.2 ohm (V6, V7).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path
     - Drop
     - Share of 14 mV
   * - M1 and M2 rails between M5 straps (27.9 ohm per um, fed every 5.4 um)
     - 0.11 mV
     - 0.8%
   * - Rail-to-M5 stacks (about 46 ohm, 5.8 uA each)
     - 0.27 mV
     - 1.9%
   * - M5 straps between M8 crossings (``p`` = ``L`` = 5.4 um)
     - 0.30 mV
     - 2.1%
   * - M5-to-M8 stacks (4.7 ohm, 117 uA each)
     - 0.55 mV
     - 3.9%
   * - M8 straps between M9 straps (``L`` = 10.8 um)
     - 0.23 mV
     - 1.6%
   * - M8-to-M9 arrays (70 cuts)
     - 0.02 mV
     - 0.1%
   * - Block total
     - 1.5 mV
     - 10.6%

The grid therefore needs a small part of the limit, and it is sized by legality and routing rather than
by drop. Narrowing M8 from 1.6 um to 0.544 um adds 0.15 mV. The measured drop of the routed layout is
higher than this average estimate, because clock buffers and busy cells concentrate the current, and the
sign-off figure in the README is the one that counts. For the top level, M9 straps of 1.6 um with bumps
50 um apart along them would add about 3.4 mV (0.5%) of their own.

Flow and sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report runs a static analysis of its own and prints a drop of 7.97% on VDD and
12.41% on VSS for the layout of run release-1.1, at 178 mW. These are not the block's drop. Only the
sign-off figures of 0.68% and 0.55% (see Sign-off results) are measured as the IR budget defines the
drop. Both analyses solve the same routed database with the same solver, and the difference lies in
the assumptions below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Assumption
     - Flow's final report
     - Sign-off
   * - Activity
     - vectorless: the default toggle rate of the power analysis, propagated through the logic
     - the workload run on the final netlist, averaged over its 13.3 us
   * - Corner
     - SS libraries (0.63 V, 100 C), solved at the slow corner with the fast one loaded
     - TT libraries (0.7 V, 25 C)
   * - Supply
     - 0.63 V
     - 0.7 V
   * - Sheet resistance of M8 and M9
     - 0.336 and 0.356 ohm, which ``flow/layer_rc.tcl`` writes into the database
     - 0.401 ohm on both, those of the extraction rules
   * - SRAM power
     - Liberty alone
     - Liberty plus 2.0 mW for each sample bank and 0.5 mW for each result bank
   * - Source points
     - every M9 pin over the full length of its strap
     - the same
   * - Total power
     - 178.2 mW
     - 39.5 mW

``make ir-steps`` takes the flow's analysis to the sign-off's assumptions one change at a time. The
changes are cumulative, so each row keeps the changes of the rows above it. Step 0 repeats the flow's
figures and step 6 those of sign-off, both to 0.01 mV.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 17 17

   * - Step
     - Analysis
     - Power
     - VDD
     - VSS
   * - 0
     - the flow's final report
     - 178.2 mW
     - 50.24 mV, 7.97%
     - 78.19 mV, 12.41%
   * - 1
     - with the resistances of the extraction rules
     - 178.2 mW
     - 50.69 mV, 8.05%
     - 78.46 mV, 12.45%
   * - 2
     - with a supply of 0.7 V
     - 178.2 mW
     - 45.62 mV, 6.52%
     - 70.61 mV, 10.09%
   * - 3
     - with the TT libraries
     - 211.8 mW
     - 51.10 mV, 7.30%
     - 86.15 mV, 12.31%
   * - 4
     - with the workload's activity
     - 30.5 mW
     - 3.52 mV, 0.50%
     - 3.88 mV, 0.55%
   * - 5
     - with the SRAM figures added to Liberty's power
     - 39.5 mW
     - 4.75 mV, 0.68%
     - 3.88 mV, 0.55%
   * - 6
     - with the pins rebuilt as sign-off feeds them
     - 39.5 mW
     - 4.75 mV, 0.68%
     - 3.88 mV, 0.55%

Activity accounts for almost all of the difference. The vectorless analysis propagates its default
rate from the register outputs as if the inputs of every gate switched independently, and through
the XOR network of the PN jump (``u_core.u_sequencer.u_pn_jump``) the rates add up. Half of the
67,579 cell outputs (34,782) then get more than one transition per core cycle, a rate that the
simulation of a search gives only to the clock network (about 1,600 outputs), and one XNOR of the
jump reaches 142 transitions a cycle. The 776 cells whose centers lie between x 93 and 110 above y
94, around the jump's XOR network, draw 10.3 mW at SS in that analysis, and both worst points lie
among them, VDD at (105.5, 99.1) and VSS at (95.3, 102.6). During a search the same XNOR switches
0.0075 times a cycle, because the jump works once per sweep. The vectorless figure is therefore no
bound either, and it can't stand in for the sustained workload.

The solver turns each cell's power into a current at the supply, so 0.7 V instead of 0.63 V lowers the
current by 10% and the percentage by 19%. The TT libraries raise the vectorless power from 178 to
212 mW, which takes back half of that gain on VDD and nearly all of it on VSS. The flow's M8 and M9
resistances are 16% and 11% below those of the extraction, which changes the drop by less than 1%.
The SRAM figures add 9.0 mW and move the worst VDD point to result bank 1. Its 0.64 mW reaches the
mesh through two via stacks, where the one VDD M8 strap over the bank crosses its two M5 straps,
while VSS has six. VSS is unchanged. The source points don't differ. The database's pins cover each
M9 strap in full, and a net with pins is fed over all of them whatever source pattern the solver is
given, so the pins that sign-off rebuilds give the same figures.

VSS reads worse than VDD in the flow's analysis because the jump's hot spot lies where the VSS grid
is weakest. Nothing is missing from either grid. Every crossing of an M5 and an M8 strap of a net
carries its via stack (678 for VDD, 706 for VSS), and every crossing of M8 and M9 its via array (361
and 380). The difference is where the straps fall:

* The M8 straps of each net repeat every 5.4 um, from VSS at y 1.31 to VDD at y 101.21. The top VSS
  strap ends at y 99.05, 4.9 um below the core edge, where VDD's ends 2.2 um below it.
* The halo of sample bank 3 ends at x 93.94. The VSS strap of the core at x 93.82 lies inside it and
  stops at y 58.3, so the first full-height VSS strap east of the bank is at x 99.22, 5.3 um from the
  halo. VDD has one at x 96.52, 2.6 um from it.

A current drawn at one cell in that strip meets about twice the resistance on VSS that it meets on
VDD (``scripts/ir_point.tcl``): 135.9 against 60.7 ohm at (95.3, 102.6) and 147.5 against 77.9 ohm
at (94.5, 65.3). A cell in the open core at (150, 30) sees 36.7 ohm on VSS and 28.5 ohm on VDD. The
worst VSS point of sign-off, a clock leaf buffer at (94.5, 65.3), lies in the same strip, and so does
that of the peak below. Both stay far within the limit.

Drop at peak activity
~~~~~~~~~~~~~~~~~~~~~

The block draws the most while a search runs, all four fingers are enabled and a beat arrives in
every core cycle. The lanes then work in every cycle (see Throughput), each sample bank is read twice
in every pass, and every finger takes a beat in every cycle, the fastest that the west port allows.
No capture can run during a search (see Start check), so the sample banks are not written. The
workload of the bench holds exactly this state for the whole of its search, from the rise of
``search_busy`` at 4,600.2 ns to its fall at 10,076.5 ns, 6,167 core cycles with 6,144 lane cycles
and a beat in each. The fabric side adds only the bus polls of that time.

``make ir-peak`` runs the workload on the final netlist with zero-delay cell models, takes the
activity of that window as SAIF, and solves both nets at TT with a supply of 0.7 V, fed at the M9 pins
as sign-off feeds them, with the extraction's resistances. Each sample bank is given 2.0 mW and each
result bank 0.5 mW in all. During the search the sample banks' Liberty models draw 1.14 mW each, as
Macro power estimates, and the result banks' 0.13 mW. The target fails if an input is missing, if
fewer than 95% of the cell pins take their activity from the simulation, if a voltage table can't be
read, or if either net exceeds 2%. ``make ir-peak-failing`` shows each of these checks fail on a
missing activity file, a voltage table cut off in a row and a layout whose VSS is fed at its
westmost strap alone (27.1%).

The results of ``make ir-peak`` on the build of run release-1.2 are below. Run ir-peak-12a, on the
routed layout of release 1.1, which release 1.2 rebuilt unchanged, gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Workload, run release-1.2
     - Peak, run release-1.2
   * - Cell power
     - 27.8 mW
     - 38.8 mW
   * - SRAM power
     - 11.7 mW
     - 9.0 mW
   * - Total power
     - 39.5 mW
     - 47.8 mW
   * - VDD drop
     - 4.75 mV, 0.68%, at result bank 1
     - 3.77 mV, 0.54%, at result bank 0
   * - VSS rise
     - 3.88 mV, 0.55%, at a clock leaf buffer at (94.5, 65.3)
     - 4.50 mV, 0.64%, at the same buffer

The cells draw 40% more in the search window than over the whole workload, and the peak stays within
a third of the limit on both nets. If the SRAM figures are added to Liberty's power, as sign-off
does (``make ir-peak IR_MACRO_MODE=add``), the peak draws 52.6 mW, VDD reaches 4.74 mV (0.68%) at
result bank 0 and VSS is unchanged.

The figures are estimates for three reasons. The activity comes from a run without cell delays, so
glitches are left out, and the drop would reach 2% only at about three times the peak's current. The
SRAM power rests on typical-only models and the figures assumed above. The search settings of the
workload (Nc = 256, M = 4) end a sweep every 64 passes. Settings with shorter sweeps run the PN jump
and the peak sorter more often, which this run does not measure.

Macro power
~~~~~~~~~~~

The macro models give 1.345 pJ for each clock edge and 0.13 mW of leakage. An ungated macro would use
about 3.0 mW at 1.125 GHz, so each wrapper gates the clock with the chip enable. During a search a sample
bank is read twice in every pass of 6 cycles, about 1.1 mW with leakage, under the 2.0 mW assumed. A
result bank is written twice at the end of each pilot and read only by the bus, so leakage dominates under
the 0.5 mW assumed. Both figures are estimates, because they rest on typical-only models.

Clock tree
----------

``core_clk`` enters on the south edge at x 88.24 um, 42% of the width, and feeds one balanced tree.
The SRAM clock pins, each behind its wrapper's gate, join the register tree rather than a separate
macro tree. There is one clock
gate for each unit enable, covering the window, the lanes, the register file banks, the fingers, capture
and each SRAM. ``fabric_clk`` also enters from the south and feeds a small tree in the north-east. Flops
and clock buffers are LVT. Sign-off requires a clock-pin slew of at most 60 ps at the typical corner and
port registers within 30 ps of the mean clock arrival. The stage budget below assumes at most 30 ps of skew
between a launching and a capturing register and at most 100 ps of clock path after their common point.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

The register figures are those of ``SDFHx1_ASAP7_75t_L`` in the LVT sequential library at SS
(``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``), at 20 ps clock slew, 40 ps data slew and 2.88 fF load. Clock
to QN is 72.9 ps (rising, the slower edge) and setup is 30.3 ps. The late derate of 1.05 applies to the
launch path and the early derate of 0.95 to the capture clock.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ps
     - Left
   * - Core period
     - 888
     - 888
   * - Setup uncertainty
     - -27
     - 861
   * - Setup
     - -30.3
     - 830.7
   * - Skew between launch and capture registers
     - -30
     - 800.7
   * - Derates on 100 ps of split clock path, 5% each way
     - -10
     - 790.7
   * - Late derate on the data path, divide by 1.05
     - 
     - 753.0
   * - Clock to QN
     - -72.9
     - 680.1

A register stage has about 680 ps for logic and wire, about 25 gate levels. The longest planned stages are
the halves of the 16-input adder trees, the two halves of the 12 x 12 weight multiply and the 18-bit
saturating energy add. Logic is LVT, with SLVT only on critical paths and at most 35% of all cells, which is
the modem's leakage budget.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers, and a port register may lie up to
30 ps from that mean. Every input is driven by ``BUFx2_ASAP7_75t_R``, whose delay at SS into about 2.9 fF is
37.6 ps, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 42 20

   * - Port
     - External delay
     - Budget inside the block
     - Result
   * - West samples, ``core_clk``
     - 355 ps in
     - ``(888 - 355 - 27 - 30.3 - 30 - 37.6) / 1.05``
     - 389 ps, pin to flop
   * - East outputs, ``core_clk``
     - 400 ps out
     - ``(888 - 400 - 27 - 30) / 1.05 - 72.9``
     - 338 ps, flop output to pin
   * - AHB inputs, ``fabric_clk``
     - 1.25 ns in
     - ``(2500 - 1250 - 27 - 30.3 - 30 - 37.6) / 1.05``
     - 1,072 ps, pin to flop
   * - AHB outputs, ``fabric_clk``
     - 1.25 ns out
     - ``(2500 - 1250 - 27 - 30) / 1.05 - 72.9``
     - 1,063 ps, flop output to pin

The west and east budgets hold about 30 um of wire and a buffer, so the input register sits within 30 um
of the west pins and the east output registers sit at the east edge. Every AHB output comes from a flop,
and the AHB inputs have room for the address decode before their first flop.

SRAM paths
~~~~~~~~~~

With the 10% derate, a macro gives its read data 240 ps after its clock and wants 55 ps of setup. A read
then leaves ``(888 - 27 - 240 - 30.3 - 30 - 10) / 1.05 = 525 ps`` for wire and logic up to the capturing
flop, and a flop driving a macro input has ``(888 - 27 - 55 - 30 - 10) / 1.05 - 72.9 = 657 ps``. Both are
estimates, because they rest on the typical-only models.

Hold margin
~~~~~~~~~~~

The flow repairs hold at the tree step and again after global route, to a margin above the 8 ps
uncertainty of the constraints. The margin is what hold lost between the flow's last repair and
sign-off at FF. Run route-24 was repaired to 20 ps and signed off at +5.4 ps on an SRAM data pin,
14.6 ps less. Run close1 was repaired to 10 ps and signed off at -0.1 ps on a west input register
and -0.8 ps on two SRAM address pins, up to 10.8 ps less. The flow margin is 15 ps, the 10.8 ps of
close1 with 4 ps for the spread between runs. The SRAM inputs lost the most in both runs, so the
flow alone gives their clock pins 10 ps more hold uncertainty, 25 ps of margin in all.

Area and outline
~~~~~~~~~~~~~~~~

The macros take 2,984 um2 (4 x 702.2 and 2 x 87.8). The plan estimated about 42,500 cells, 6,000 um2 at
an average of 0.141 um2, and set the block's size at about 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Unit
     - Estimate (cells)
     - Synthesis, run units-24 (cells)
   * - Capture and sample buffer
     - 900
     - 557
   * - Window and load register
     - 3,000
     - 3,761
   * - Four lanes
     - 6,000
     - 7,425
   * - Four accumulate stages
     - 2,000
     - 6,836
   * - Register file (ENTRIES = 32)
     - 6,000
     - 6,336 at ENTRIES = 24
   * - Peak sorter and result buffer
     - 1,600
     - 1,590
   * - Sequencer and PN jump
     - 6,000
     - 3,480
   * - Four fingers
     - 12,000
     - 31,432
   * - Combiner and indicator
     - 1,500
     - 6,280
   * - Bus, bridge and registers
     - 3,500
     - 7,176
   * - West input register, searcher top, reset synchronizers and top level
     - 
     - 377
   * - Total
     - about 42,500
     - 75,250

Run units-24 is a synthesis of the frozen RTL with the flow's settings in which every module keeps its
boundary, so that each unit's cells can be counted. A unit's count is the standard cells of its modules
and their submodules, without the SRAM macros. With the six macros the run has 75,256 cells, 9,355 or
14.2% more than the 65,901 of the flat synthesis of run trial-24 that the layout is built from. Each
module is optimized and mapped on its own, so constants and unused outputs do not propagate across module
ports and no logic is shared or restructured across a boundary. Most of the difference is inverters
(2,716 more) and AND and AND-OR gates, and 43 registers survive that the flat synthesis removes. The unit
counts are therefore somewhat above each unit's share of the flat netlist. The fingers, the accumulate
stages, the combiner and the bus are the units furthest above their estimates.

The first synthesis, at ENTRIES = 32, gave 68,956 cells, far above the planned 50,000. Only the register
file and the window grow with ENTRIES, so even the smallest allowed value stays far above the plan.
ENTRIES is set to 24, the allowed value nearest the plan, and the planned size is corrected to the
measured one below.

Measured
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Measured
   * - ENTRIES
     - 32
     - 24
   * - Cells at ENTRIES = 32, first synthesis
     - about 50,000
     - 68,956
   * - Standard-cell area at ENTRIES = 32
     - about 7,060 um2
     - 8,747 um2
   * - Macro area
     - 2,984 um2
     - 2,984 um2
   * - Cell and macro area at ENTRIES = 32
     - about 10,040 um2
     - 11,732 um2
   * - Die at ENTRIES = 32, 53% utilization
     - about 195 x 97 um
     - 213.84 x 106.92 um
   * - Cells at ENTRIES = 24, synthesis
     - 
     - 65,901 (run trial-24)
   * - Cells at ENTRIES = 24, routed
     - 
     - 71,905 in 9,594 um2 (run route-24); 67,267 in 9,258 um2 (run release-1.2)

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 6e1b53a. From there on, an RTL change needs a reason from a report,
a review or a failing test, named in its commit.

Leakage recovery
----------------

Between paging slots the block waits with both clocks gated, and all it draws then is leakage. The
layout closes timing with LVT cells and a few SLVT ones, while most paths have far more slack than an
LVT cell buys. At TT an RVT cell leaks about a tenth of its LVT twin and an SLVT cell six to ten times
more. Release 1.3 therefore swaps cells to a flavor of lower leakage on the routed database of the
base flow (``make eco-leakage``, in ``scripts/eco_leakage.tcl``). A swap keeps the cell's footprint,
so no cell moves and no wire changes, and only the threshold implant layers of the GDS differ. The
base flow and its layout stay as they were, and the ECO starts from their final database.

Policy
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Setting
   * - Swaps
     - LVT to RVT, SLVT to LVT or RVT, to the same cell of the other flavor
   * - Cells that keep their flavor
     - the clock network (tree buffers, clock gates, the macros' clock path), the reset port buffer and
       the reset delay cell, and every flop
   * - Slack
     - no endpoint ends with less than the smaller of its base slack and 10 ps, for setup at SS and
       hold at SS and FF, in modes func, shift and capture
   * - Slew and capacitance
     - no more violations of the Liberty limits than the base layout has (none). Fanout does not change.

Flops keep their flavor because a flop of another flavor loads its clock net with another pin
capacitance. That moves every register's clock arrival a little, and with it the mean arrival from which
the constraints count the port budgets. With flops swapped (run leakage-1), sign-off took another
reference register 1.6 ps later, and ``core_rst_n`` went from +0.16 to -1.40 ps at func SS.

Swap order
~~~~~~~~~~

``scripts/vt_cells.py`` reads the kit's Liberty and gives each cell its mean leakage over the
Liberty states at TT and its worst delay at SS for a 20 ps input slew and a 2 fF load. A candidate is
one instance and one flavor step. Its rank is the leakage that the step saves at TT divided by the
delay that it adds, with at least 0.5 ps taken as the delay. An SLVT cell has three steps (SLVT to
LVT, SLVT to RVT, LVT to RVT), and a step is taken only if the instance still has the flavor that the
step starts from.

One openroad session holds the routed layout with the sign-off parasitics at SS and FF in mode func.
The floors are read in that session before any swap. The candidates are then taken in rank order in
groups. A candidate whose worst setup slack is under the floor plus three times its estimated delay
increase and 3 ps is passed over without a trial, since the estimate is taken at one slew and load.
Each group is swapped, timed incrementally at both corners, and kept if no endpoint ends under its
floor. A group that breaks the policy is undone and split in halves until the single swaps that break
it are found and left out. The group grows to 2,048 while groups pass and shrinks to a quarter after
one fails. Swaps behind a new slew or capacitance violation are then undone.

Three sessions follow side by side, one each for func, shift and capture, each with the base floors
of its own mode. Each undoes the swaps on the worst path of any endpoint under its floor, and the list
loses every swap that one of them undid. The rounds repeat until one undoes nothing. The list is
written to the base database by ``swapMaster``, and the flow's final report and stream-out make the
variant ``leakage``: final database, netlist, DEF, parasitics and GDS.

The constraints choose the port reference register for SS and FF together in this session, so port
slacks there differ from a one-corner session by a picosecond or two. The result is therefore judged
again afterwards in one-corner sessions like sign-off's: ``make endpoint-tables`` writes every
endpoint's slack for both layouts, and ``make slack-policy`` fails on any endpoint under its floor or
missing.

Results
~~~~~~~

Run release-1.3. ``make power-split`` gives the power of the routed layout per flavor and unit, with
the sign-off parasitics and the sustained workload's activity. Leakage in uW, workload power at TT
in mW:

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Release 1.2
     - Release 1.3
   * - SLVT, LVT, RVT cells
     - 4,066, 63,201, 0
     - 1,571, 18,006, 47,690
   * - SLVT share
     - 6.0%
     - 2.3%
   * - Leakage at TT
     - 120.5
     - 54.7 (-54.6%)
   * - Leakage at SS
     - 1,013.8
     - 480.2 (-52.6%)
   * - Leakage at FF
     - 69.8
     - 33.1 (-52.6%)
   * - Internal power at TT
     - 20.830
     - 20.305
   * - Switching power at TT
     - 8.744
     - 8.641
   * - Leakage at TT, macros included
     - 0.894
     - 0.828
   * - Total on the workload at TT, with the stated macro power
     - 39.469
     - 38.775

Release 1.5 recovers its own layout in the same way (run release-1.5b). The recovery swapped 48,741
of the 67,717 standard cells, leaving 1,714 SLVT, 18,099 LVT and 47,904 RVT cells (SLVT share 6.0% to
2.5%). Standard-cell leakage fell from 121.4 to 56.7 uW at TT (-53.3%), from 1,019.8 to 492.2 uW at
SS and from 70.4 to 34.4 uW at FF, and the workload power from 39.709 to 39.015 mW. The tables of
this section are those of release 1.3.

The macros leak 773.4 uW in their typical-only models, which no swap reaches. Internal power falls
because an RVT cell's inputs load their drivers less, and the switching power for the same reason.

By unit, with the cells left at LVT and SLVT (leakage at TT in uW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - RVT
     - LVT
     - SLVT
     - Release 1.2
     - Release 1.3
   * - Fingers
     - 27,625
     - 18,783
     - 7,874
     - 968
     - 49.29
     - 23.07
   * - Accumulate
     - 4,633
     - 2,781
     - 1,672
     - 180
     - 9.84
     - 4.98
   * - Core registers
     - 5,268
     - 4,005
     - 1,263
     - 0
     - 9.61
     - 3.25
   * - Combiner
     - 4,426
     - 3,258
     - 1,050
     - 118
     - 9.12
     - 3.64
   * - Register file
     - 6,020
     - 4,807
     - 1,191
     - 22
     - 8.44
     - 3.85
   * - Window
     - 6,186
     - 5,098
     - 1,068
     - 20
     - 7.94
     - 3.41
   * - Sequencer
     - 2,537
     - 1,873
     - 640
     - 24
     - 5.99
     - 1.83
   * - Lanes
     - 2,567
     - 1,671
     - 848
     - 48
     - 4.26
     - 2.34
   * - Clock tree
     - 938
     - 0
     - 937
     - 1
     - 3.67
     - 3.67
   * - Other units
     - 4,426
     - 3,355
     - 1,034
     - 37
     - 7.78
     - 2.87
   * - Unattributed
     - 2,641
     - 2,059
     - 429
     - 153
     - 4.54
     - 1.80

``make vt-left`` lists the cells left at LVT and SLVT with their worst setup slack at func SS over
the pins off the clock network:

.. list-table::
   :header-rows: 1

   * - Class
     - LVT
     - SLVT
     - Why it stayed
   * - Clock network
     - 1,297
     - 330
     - kept by the policy
   * - Reset port buffer and delay cells
     - 1
     - 2
     - kept by the policy (the path has +0.2 ps)
   * - Flops
     - 8,064
     - 0
     - kept by the policy, although 4,865 have more than 100 ps
   * - Other logic
     - 8,644
     - 1,239
     - slack: median +26.1 ps at LVT and +18.3 ps at SLVT, and 9,658 of the 9,883 under 50 ps

Of the logic left, 9,743 cells were passed over on their slack and 140 were tried and undone. The
fingers keep the most (6,412 logic cells, median +24.1 ps), because their filter and weight paths are
the block's most critical. The few cells left with more than 100 ps of their own slack were tried and
undone because their swap moved an endpoint elsewhere that was already at its floor.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade runs ``core_clk`` at 833 ps for modems that want the paging search done sooner. A
search takes the same number of core cycles in both grades, so at 1.2 GHz it ends in 94% of the time.
The grade is to take the same place on the chip as the 1.125 GHz grade. It keeps the fabric clock at
400 MHz, the shift clock at 100 MHz, the uncertainties, derates and corners, the 210.06 x 105.03 um
outline, the pin shapes and their order, the macro placement, the power grid, the eight scan chains
and the symbol latency of exactly 8 cycles. It is flow variant 1200, built from synthesis and signed
off with ``signoff/mangrove_srch_1200.toml``, whose frozen check holds its ports, pin shapes, pin order
and outline to the routed 1.125 GHz layout.

Budgets
~~~~~~~

The budgets that count from the core period shrink with it, and the others stay as derived in Sizes
and margins. The stage, port and SRAM figures take the register, driver, skew and derate terms of
Stage budget, Port budgets and SRAM paths unchanged.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Budget
     - 1.125 GHz
     - 1.2 GHz
   * - Core period
     - 888 ps
     - 833 ps
   * - Register stage for logic and wire, ``(period - 27 - 30.3 - 30 - 10) / 1.05 - 72.9``
     - 680 ps
     - 628 ps
   * - West samples, period less 355 ps outside and 27 ps of uncertainty
     - 506 ps
     - 451 ps
   * - West samples, pin to flop after setup, skew, driver and derates
     - 389 ps
     - 336 ps
   * - East outputs, period less 400 ps outside and 27 ps of uncertainty
     - 461 ps
     - 406 ps
   * - East outputs, flop output to pin after skew and derates
     - 338 ps
     - 285 ps
   * - SRAM read data to the capturing flop
     - 525 ps
     - 472 ps
   * - Flop to an SRAM input
     - 657 ps
     - 604 ps
   * - ``core_rst_n`` and the test pins on ``core_clk`` in func, 50% of the period outside
     - 444 ps
     - 416.5 ps
   * - The same ports inside the block, after the uncertainty
     - 417 ps
     - 389.5 ps
   * - Crossing and reset bounds (``set_max_delay``) in every mode
     - 888 ps
     - 833 ps
   * - Port registers from the mean clock arrival, 5% of the period
     - 44.4 ps
     - 41.7 ps
   * - Macro power for sign-off, stated at 1.125 GHz and scaled with the clock (``fakeram_256x64``,
       ``fakeram7_64x28``)
     - 2.0 and 0.5 mW
     - 2.134 and 0.534 mW

Flow
~~~~

Both grades read one constraint file, ``flow/mangrove_srch.sdc``. It takes the functional core period
in ps from ``MANGROVE_CORE_PERIOD`` and derives the half-period port delays and the crossing and reset
bounds from it in every mode. Make sets the period from the flow variant (833 ps for
``FLOW_VARIANT=1200``, 888 ps for the others), and the grade's sign-off configuration sets it for each
mode. The file stops with an error when the variable is missing or not a number, so no step falls
back to a period of its own.

The grade is synthesized again and built in its own results folder
(``build/flow/results/asap7/mangrove_srch/1200``). Run 1200-trial took the frozen RTL through global
route with the base flow and only the period changed. Its failing endpoints, and those of the runs
after it, led to the settings below, which ``flow/config.mk`` sets for variant 1200 alone. Both
grades share the reset entry below and the pin file of section Pins.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Setting
     - 1.125 GHz
     - 1.2 GHz
     - Reason
   * - ``SYNTH_KEEP_MODULES``
     - 
     - the four ``srch_accumulate``, the four ``fngr_finger`` and ``fngr_combiner``
     - ABC maps the flat netlist for the delay of its one slowest path and then recovers area on every
       other path up to that delay. The energy adds and the finger sums came out as ripple-carry
       chains 23 to 25 cells deep, all SLVT after repair, and missed by up to 38.8 ps after global
       route (run 1200-b). Kept as modules, each is mapped for its own slowest path, and the
       netlist's slowest path at SS without wires falls from 752 to 653 ps for 4% more cell area
       (run 1200-d). The period given to ABC changes nothing, because the flow's ABC script has no
       delay target (run 1200-a).
   * - ``SETUP_SLACK_MARGIN``
     - 0
     - 10 ps
     - The trial lost 30 ps of setup from the clock tree (-2.7 ps after repair) to global route
       (-32.7 ps before repair).
   * - ``MANGROVE_MAX_FANOUT``
     - 
     - 32
     - A 90-load net passed repair at 80% of the 320 ps slew limit on global-route wires and ended at
       334 ps at FF once routed (run release-1.4). The limit goes into the flow's constraints only.
   * - ``MANGROVE_SYNC_TOGETHER``
     - 
     - 1
     - Before the clock tree, each synchronizer stage is placed beside the stage that it feeds and the
       placement is legalized (``flow/pre_cts.tcl``). In run 1200-d the placer had drawn a first stage
       113 um toward the core reset tree that feeds it, and its clock pin reached 83.3 ps of slew at
       TT against sign-off's 60 ps.

``make signoff`` builds the grade beside the base flow, signs it off once both flows are done and then
runs the grade's own checks, described in *Running the flow and the checks*.

Reset entry
~~~~~~~~~~~

The two checks of ``core_rst_n`` pull its delay opposite ways. In func the path from the port to the
first synchronizer stage has a ``set_max_delay -ignore_clock_latency`` of one core period, with half
the period as input delay. In shift the pin is an ordinary input whose hold check at FF counts from
the mean register clock arrival with a minimum input delay of 0, so the first stage's clock arrival,
its hold time and the hold uncertainty must all be covered by delay in front of the stage. That delay
counts against the functional bound at SS, and at 833 ps the bound cannot afford it for a stage
clocked at the mean arrival (row S1 of *Mangrove-SRCH design review*).

Both grades therefore clock the synchronizer early. ``flow/reset_entry.tcl`` runs after the clock
tree, ahead of the flow's repair. It places both stages one row above the port buffer and clocks them
from a buffer of their own (``clkbuf_reset_sync``). The script tries that buffer as an SLVT and an LVT
``BUFx12`` on each register-tree buffer that arrives up to 60 ps before the target, and keeps the pair
that lands the first stage's clock nearest 30 ps ahead of the mean register clock arrival at SS. The
earlier capture clock shortens the delay that shift hold needs, and the functional bound does not see
it. One SLVT ``BUFx2`` in front of the first stage gives the rest of the hold delay. The flow's repair
leaves the pin out of both setup and hold repair and keeps the port buffer and the delay cell
unchanged. The 30 ps lead stays inside the port-register skew bound of 44.4 ps at 888 ps (41.7 ps at
833 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Setting in ``flow/config.mk``
     - Value
     - Use
   * - ``RESET_PORT_CELL``
     - ``BUFx12f_ASAP7_75t_SL``
     - The port buffer, sized for a sharp edge at the first stage
   * - ``RESET_CLOCK_EARLY_PS``
     - 30
     - The target lead of the first stage's clock over the mean register clock at SS
   * - ``RESET_CLOCK_BUFFERS``
     - ``BUFx12_ASAP7_75t_SL``, ``BUFx12_ASAP7_75t_L``
     - The masters tried for ``clkbuf_reset_sync``
   * - ``RESET_DELAY_CELLS``
     - ``BUFx2_ASAP7_75t_SL``
     - The delay cell in front of the first stage

The lead that the tree offers depends on the branches near the target. In run release-1.5b the
first stage was clocked 20.7 ps ahead of the mean in the 1.125 GHz grade and 17.0 ps ahead in the
1.2 GHz grade. Every run records the shift hold slack of ``core_rst_n`` at FF beside its func setup
slack at SS, and sign-off checks both.

Bus bridge
~~~~~~~~~~

At 0.833 ns three core cycles last 2.499 ns against a fabric cycle of 2.5 ns, so the phase between the
clocks in the testbench moves by only 1 ps per fabric cycle, and the runs that meet the crossing see
almost a single phase. The grade's checks therefore also run the locked bench at 0.820 ns, where the
phase moves by 40 ps per fabric cycle and passes through every phase in about 21 fabric cycles. On the
frozen RTL that run failed. At some phases a core-domain register write ended after 4 wait states
instead of the 5 that *Mangrove-SRCH interface*, section AHB-Lite slave, specifies, because the
fabric side took the acknowledge a cycle early. The bench failed in the same way at 0.815 and
0.828 ns, and it passed at 0.825 ns and from 0.830 to 0.888 ns only because of the phases that those
runs visited.

The grade's RTL is therefore the frozen RTL with ``eco/grade_1200.patch``, which changes
``bus_bridge_fabric`` alone. A 2-bit count of the request's fabric cycles, cleared at each launch,
lets the bridge accept the acknowledge only after the request has been up for three cycles, so a
core-domain access keeps its 5 wait states at every phase. At 888 ps the count never binds.
``make grade-rtl`` writes the patched copy to ``build/grade_1200_rtl/rtl``, and every step of the
grade that reads the RTL reads that copy: synthesis, the bench, the four-state run and the
equivalence and RTL checks of sign-off. The bench at 0.815, 0.820, 0.833 and 0.888 ns passes on the
patched copy, and it catches all five mutants of the patched bridge, one of them only at 0.888 ns.

Closure and results
~~~~~~~~~~~~~~~~~~~

Four attempts followed the trial, each judged at the clock tree or global route from the failing
endpoints by class (``scripts/failing_classes.tcl`` and ``.py``):

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Result
   * - 1200-a
     - Synthesis for 750 ps, repair margin 10 ps, reset entry on an early branch
     - Synthesis unchanged; the energy adds 29.8 ps short after the tree; a placement buffer left on
       the reset path
   * - 1200-b
     - Synthesis at 833 ps, reset entry driven from the port buffer
     - -38.8 ps after global route on the energy adds; run release-1.4 carried this layout
   * - 1200-c
     - Energy registers clocked 34 to 39 ps later (``flow/useful_skew.tcl``), not released
     - -25.1 ps after global route, now on the finger tracking and combiner sums
   * - 1200-d
     - Accumulate stages, fingers and combiner kept as modules in synthesis, pins from the 1.125 GHz
       layout, fanout limit 32
     - +23.2 ps at sign-off; one clock pin at 83.3 ps of slew at TT on a synchronizer stage placed
       113 um from its partner

The first three attempts worked on the layout, while the cause lay in the synthesized netlist. ABC
maps the flat netlist for the delay of its one slowest path and recovers area on every other path up
to that delay, so the energy adds and the finger sums came out as ripple-carry chains 23 to 25 cells
deep that repair could only size and turn SLVT. ``make synth-paths`` shows it without wires
(``runs/1200-d-synth-paths.txt``): the energy adds took 750.9 ps at 24 cells in run release-1.4's
netlist and 503.9 ps at 15 cells with the modules kept. The release flow adds the placement of each
synchronizer stage beside the stage that it feeds, which cured the slew of run 1200-d.

Run release-1.5b, the release run of release 1.5, signed off both grades with these results. The
1.125 GHz column is its leakage recovery, the layout that is handed off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - Setup at SS, func
     - +10.6 ps
     - +23.7 ps
   * - Setup at SS, shift
     - +334.5 ps
     - +429.1 ps
   * - Hold at FF, func and shift
     - +11.3 ps
     - +3.3 ps
   * - ``core_rst_n``, func setup at SS and shift hold at FF
     - +69.9 ps, +11.3 ps
     - +42.1 ps, +6.5 ps
   * - Standard cells, SLVT share
     - 67,717, 2.5% (after the leakage recovery)
     - 71,986, 10.5%
   * - Workload power at TT
     - 39.01 mW
     - 42.59 mW
   * - Standard-cell leakage at TT and SS (``make power-split``)
     - 56.7 and 492.2 uW
     - 157.3 and 1,239.0 uW, 42% of it in the fingers
   * - Static IR drop on the workload, and at peak activity (VDD, VSS)
     - 0.68%; 0.54%, 0.69%
     - 0.75%; 0.58%, 0.76%

The reset entry closed at its cause in both grades: the early clock and one delay cell give the
functional bound 69.9 ps at 888 ps and 42.1 ps at 833 ps, while shift hold keeps 11.3 and 6.5 ps. The
worst setup path of the 1.2 GHz grade runs from the combiner's indicator sums into ``east_ind``, and its
worst hold path is ``west_data[13]`` into the west input register. The ten worst setup and hold paths
are in ``runs/worst-paths-release-1.5b-1200.txt``. Its timing by mode, corner and clock:

.. include:: signoff_timing_1200.rst

Open items
~~~~~~~~~~

The grade's hold margin at FF is 3.3 ps, on a west input port, and 6.5 ps on the reset entry in shift.
Its placed utilization of 57.6% is near the floorplan check's bound of 59%. Cells of the kept modules
carry a slash after the module in their names (``u_core.u_accumulate_0/energy_w[15]$_DFF_P_``), which
OpenSTA's SAIF reader cannot take, so the drop at peak activity reads a table of pin activity instead
(``make ir-peak``).

The grade's RTL differs from the 1.125 GHz grade's in one module, ``bus_bridge_fabric``, whose patch
only the faster clock needs. The two grades are therefore signed off on two designs, ``design.json``
and ``design_1200.json``.

Sign-off results
----------------

These are the results of run release-1.5b, ``make signoff`` on a clean checkout of commit 60a7a94,
for the layout of the leakage recovery, which gave SIGNOFF PASS, as did the base layout that it
recovers. Timing uses extracted parasitics (one set of RC rules for every corner), propagated clocks
and 5% derates. Figures on paths through the SRAMs rest on their typical-only models and are
estimates.

.. include:: signoff_timing.rst

Each register-file port's worst setup slack at SS on the routed database of the leakage recovery
(specific requirement 1), from ``make eco-rf-slack`` with the report of commit 73f1c53. Every port is
timed on all 46 bits. The swaps used much of the row selects' margin, which the policy allows down to
10 ps. The figures of all three layouts are in ``runs/rf-ports-release-1.5b.txt``.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Slack
     - Worst endpoint
   * - ``rf_rd_data_0``
     - 46
     - +499.0 ps
     - ``u_core.u_accumulate_0.entry_q[41]$_DFF_P_/D``
   * - ``rf_rd_data_1``
     - 46
     - +511.3 ps
     - ``u_core.u_accumulate_1.entry_q[3]$_DFF_P_/D``
   * - ``rf_rd_data_2``
     - 46
     - +515.3 ps
     - ``u_core.u_accumulate_2.entry_q[30]$_DFF_P_/D``
   * - ``rf_rd_data_3``
     - 46
     - +514.5 ps
     - ``u_core.u_accumulate_3.entry_q[19]$_DFF_P_/D``
   * - ``rf_wr_data_0``
     - 46
     - +398.6 ps
     - ``u_core.u_bank_0.entry[34]$_DFFE_PP_/D``
   * - ``rf_wr_data_1``
     - 46
     - +427.3 ps
     - ``u_core.u_bank_1.entry[41]$_DFFE_PP_/D``
   * - ``rf_wr_data_2``
     - 46
     - +445.3 ps
     - ``u_core.u_bank_2.entry[30]$_DFFE_PP_/D``
   * - ``rf_wr_data_3``
     - 46
     - +483.8 ps
     - ``u_core.u_bank_3.entry[41]$_DFFE_PP_/D``
   * - Row select of bank 0
     - 
     - +215.4 ps
     - ``u_core.u_accumulate_0.entry_q[16]$_DFF_P_/D``
   * - Row select of bank 1
     - 
     - +207.0 ps
     - ``u_core.u_accumulate_1.entry_q[34]$_DFF_P_/D``
   * - Row select of bank 2
     - 
     - +195.4 ps
     - ``u_core.u_accumulate_2.entry_q[36]$_DFF_P_/D``
   * - Row select of bank 3
     - 
     - +84.3 ps
     - ``u_core.u_accumulate_3.entry_q[14]$_DFF_P_/D``

.. figure:: ir_drop.png

   Static IR drop of the leakage recovery of run release-1.5b at TT on the sustained workload, fed at
   the M9 pins (``make ir-map``). The worst drop is 4.75 mV (0.68%) on VDD at result bank 1 and
   3.40 mV (0.49%) on VSS at result bank 0. Both are estimates, because the SRAM power comes from
   typical-only models and the 2.0 and 0.5 mW that the requirements assume.
