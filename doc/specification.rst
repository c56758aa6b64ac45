Mangrove-SRCH specification
===========================

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of the handset modem.
It captures 4,096 chips of a paging slot, correlates them against the short PN of up to 32 neighbor
pilots and keeps the two strongest positions of each pilot. Beside the searcher, four fingers demodulate
the live sample stream and hand 6-bit soft symbols and quick-paging indicator decisions to the Viterbi
decoder east of the block. The sooner a search ends, the sooner the modem sleeps, so the core clock runs
at 1.125 GHz (0.888 ns).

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
loads the first window.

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
finger slips early and ``acc`` returns to 0. Otherwise, if ``acc <= -track_thresh``, it slips late and
``acc`` returns to 0. A slip moves the on-time sample of chip 0 of symbol ``n+2`` by one half chip from its
normal place, earlier for an early slip and later for a late slip. The net slip count, in half chips, counts
a late slip as +1 and an early slip as -1. It restarts at 0 when the finger is armed.

Combiner and indicator
~~~~~~~~~~~~~~~~~~~~~~

The participating fingers are those that are enabled and have started. A finger joins two cycles after it
takes its start beat, in step with the products of its first chip, and leaves at the edge that stops or
re-arms it. The combiner has an expected parity ``e``. When at least one finger participates and every
participating finger holds a valid product of parity ``e``, the combiner releases them. It sums ``prod_d``,
``prod_q`` and ``pe`` over them into ``sum_d``, ``sum_q`` and ``sum_e``, clears those valid bits and
inverts ``e``. The soft symbol is::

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
beats at any spacing down to one a cycle, at either phase and across slips. The limit is 10 cycles, which
leaves two cycles for wire stages across the die if placement needs them. The latency must stay fixed,
because the Viterbi decoder and the slot timer count on it.

In the searcher, lane ``l`` reads entry ``4k + l`` in cycle ``r`` and writes it back at the end of cycle
``r+3``, so the new value is visible to a read in cycle ``r+4``. The four cycles hold the read register,
the coherent add, the magnitude and the energy add. The same entry returns every PASS_CYCLES cycles, which
is more than these four, so no forwarding is needed. The register file port nets keep the names
``rf_rd_data_<l>`` and ``rf_wr_data_<l>`` in ``srch_core``, so that the worst setup slack of each port can be
reported at the slow corner.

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
inactive by ``test_mode``.

Scan
~~~~

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 are in the core domain and
chain 7 in the fabric domain, so no chain crosses a clock. The scan ports stand in the RTL with the
outputs tied low. After floorplan a script replaces the flops with ``SDFHx1_ASAP7_75t_L``, and after global
placement it stitches the chains by location. The scan flop has only a QN output, so a chain may invert.
No chain ends on the first stage of a synchronizer.

Floorplan
---------

The die is 2:1 with its long side west to east, at 53% utilization at floorplan. The floorplan script
sizes the die from the synthesized cell and macro area (see Area and outline). The regions below are
those of the plan, drawn from the cell estimate on a die of 184 x 92 um, with coordinates in um from its
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 14 14

   * - Region
     - x
     - y
     - Cells
     - Cell area (um2)
     - Local density
   * - Sample banks 0 to 3 and their pin channels
     - 0 to 94
     - 46 to 92
     - macros
     - 
     - 
   * - Capture and the west input register
     - 0 to 10
     - 18 to 46
     - 900
     - 127
     - 45%
   * - Window and load register
     - 10 to 46
     - 18 to 46
     - 3,000
     - 424
     - 42%
   * - Lanes 0 to 3 and accumulate, in lane order
     - 46 to 114
     - 18 to 46
     - 8,000
     - 1,129
     - 59%
   * - Register file banks 0 to 3
     - 114 to 150
     - 18 to 62
     - 6,000
     - 847
     - 53%
   * - Sequencer and PN jump
     - 94 to 150
     - 62 to 92
     - 6,000
     - 847
     - 50%
   * - Peak sorter, result banks, bus and registers
     - 150 to 184
     - 18 to 92
     - 5,100
     - 720
     - 43%
   * - Fingers, combiner and east output registers
     - 0 to 184
     - 0 to 18
     - 13,500
     - 1,906
     - 58%

The four sample banks stand in one row along the north edge from the west corner. They are mirrored in
pairs, so that banks 0 and 1 face one pin channel of 10 um and banks 2 and 3 another, while banks 1 and 2
stand back to back. The window and its load register lie compactly under the channels, and the lanes
follow eastward in lane order under the rest of the row. The register file banks take a taller region
east of the bank row, beside the lanes, with the sequencer above them. The result banks stand at the east
edge with their pins toward the sorter. The fingers take a band of 18 um along the south edge from the
west to the combiner and the output registers at the east edge. A band of 15 um would hold the receive
path at 69%, so the band is 18 um. No region is planned above 60%.

Macros keep a 2 um halo, and soft blockages cover the pin channels and their mouths. The west pins sit at
mid-height on the west edge, just below the bank row and beside the input register. The east pins sit low
on the east edge beside the finger band. The AHB pins lie on the north edge over the east third, and the
clock, reset and test pins near the middle of the south edge. Macro and pin placement, halos and regions are
scripts that find their objects by name, and the placement density map is read before the regions are
fixed.

Power grid
----------

Signals use M1 to M7, and the router starts at M2. The supply mesh is on M8 (horizontal) and M9
(vertical), and the supply pins are the M9 straps. M1 and M2 carry the horizontal cell rails. The rails
reach the mesh through vertical M5 straps over the whole core, planned at 10.8 um per net and never more
than 20 um, because M8 is horizontal like the rails and a via stack lands only where a strap crosses a
rail. The M5 straps join the M8 straps through stacked vias at every crossing, with the cut pitches the kit
requires. The SRAM grids tie the macros' M4 supply pins to the M5 straps above them.

IR budget
~~~~~~~~~

The static drop must stay within 2% of the 0.63 V supply of the slow corner, 12.6 mV on VDD and again on
VSS, at the power of the sustained workload. The block is one level, so the whole 2% is its own, measured
from its M9 pins.

The load is 2.0 mW for each sample bank and 0.5 mW for each result bank, 9.0 mW or 14.3 mA in all, and
the cells at the workload's power. The cell power is estimated at 25 mW (39.7 mA) until the first power
run. Spread over the 12,900 um2 of standard-cell rows, with a factor of 1.5 for the densest and busiest
regions, this gives 2.5 uA per um on each rail. The M1 and M2 rails in parallel have 27.9 ohm per um (70.4
and 46.2 ohm per um from the platform's extraction figures), and a single-cut stack from a rail to M5 about
46 ohm.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Part of the path
     - 20 um straps
     - 10.8 um straps
     - Share
   * - Rail between two M5 straps of one net, ``i*r*p^2/8``
     - 3.5 mV
     - 1.0 mV
     - 
   * - Stacked vias from the rail to M5, ``i*p*R``
     - 2.3 mV
     - 1.2 mV
     - 
   * - Rail and stacks together
     - 5.8 mV
     - 2.2 mV
     - 2.5 mV
   * - M5 straps and their stacks to M8
     - 
     - 
     - 4.0 mV
   * - M8 and M9 mesh to the pins
     - 
     - 
     - 4.0 mV
   * - Margin
     - 
     - 
     - 2.1 mV
   * - Limit
     - 
     - 
     - 12.6 mV

At 20 um spacing the rails and stacks alone would take almost half of the limit, so the straps are
planned at 10.8 um. These figures are estimates. The drop map of the first routed layout replaces them.

Macro power
~~~~~~~~~~~

The macro models give 1.345 pJ for each clock edge and 0.13 mW of leakage. An ungated macro would use
about 3.0 mW at 1.125 GHz, so each wrapper gates the clock with the chip enable. During a search a sample
bank is read twice in every pass of 6 cycles, about 1.1 mW with leakage, under the 2.0 mW assumed. A
result bank is written twice at the end of each pilot and read only by the bus, so leakage dominates under
the 0.5 mW assumed. Both figures are estimates, because they rest on typical-only models.

Clock tree
----------

``core_clk`` enters at the middle of the south edge and feeds one balanced tree. The SRAM clock pins, each
behind its wrapper's gate, join the register tree rather than a separate macro tree. There is one clock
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

Area and outline
~~~~~~~~~~~~~~~~

The macros take 2,984 um2 (4 x 702.2 and 2 x 87.8). The plan estimated about 42,500 cells, 6,000 um2 at
an average of 0.141 um2, and set the block's size at about 50,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Estimate (cells)
   * - Capture and sample buffer
     - 900
   * - Window and load register
     - 3,000
   * - Four lanes
     - 6,000
   * - Four accumulate stages
     - 2,000
   * - Register file (ENTRIES = 32)
     - 6,000
   * - Peak sorter and result buffer
     - 1,600
   * - Sequencer and PN jump
     - 6,000
   * - Four fingers
     - 12,000
   * - Combiner and indicator
     - 1,500
   * - Bus, bridge and registers
     - 3,500
   * - Total
     - about 42,500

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
     - 71,905 in 9,594 um2 (run route-24)

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 6e1b53a. From there on, an RTL change needs a reason from a report,
a review or a failing test, named in its commit.
