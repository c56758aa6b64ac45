Mangrove-SRCH interface
=======================

Mangrove-SRCH takes a sample stream at its west edge, delivers soft symbols and indicator decisions at its
east edge and is programmed through an AHB-Lite slave on its north edge. The west and east ports run on
``core_clk``. The AHB-Lite slave runs on ``fabric_clk``, which is asynchronous to ``core_clk``, and every
access to core-domain state crosses a four-phase bridge. This page gives what you see at the ports and in
the registers, and the outcome wherever two requests can meet on one address or resource. The algorithms
behind the results are in the specification (``specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.125 GHz in func mode (1.2 GHz in the 1.2 GHz grade).
   * - ``fabric_clk``
     - in
     - 1
     - 
     - Bus clock, 400 MHz in func mode.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core-domain reset, active low.
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - Fabric-domain reset, active low. This is the bus HRESETn.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift. Holds the synchronized resets inactive.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift. Opens every clock gate.
   * - ``scan_in``
     - in
     - 8
     - both
     - Chain inputs. Bits 6 to 0 are core-domain chains and bit 7 is the fabric chain.
   * - ``scan_out``
     - out
     - 8
     - both
     - Chain outputs, in the same order.
   * - ``west_valid``
     - in
     - 1
     - ``core_clk``
     - A beat is present on ``west_data``.
   * - ``west_data``
     - in
     - 16
     - ``core_clk``
     - One chip: ``[3:0]`` sample 0 I, ``[7:4]`` sample 0 Q, ``[11:8]`` sample 1 I, ``[15:12]`` sample 1 Q.
   * - ``east_sym_valid``
     - out
     - 1
     - ``core_clk``
     - One cycle for each combined soft symbol.
   * - ``east_sym``
     - out
     - 6
     - ``core_clk``
     - Soft symbol, two's complement, -32 to 31.
   * - ``east_ind_valid``
     - out
     - 1
     - ``core_clk``
     - One cycle for each indicator decision.
   * - ``east_ind``
     - out
     - 1
     - ``core_clk``
     - Indicator decision, 1 when the weighted quick-paging sum reaches the threshold.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``fabric_clk``
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 
     - ``fabric_clk``
     - AHB-Lite slave outputs, each from a flop.
   * - ``ahb_irq``
     - out
     - 1
     - ``fabric_clk``
     - Interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)`` from a flop.

Every output comes straight from a flop. The port delays, drivers and loads are given in the integration
notes (``integration.rst``).

West samples
~~~~~~~~~~~~

A beat carries the two samples of one chip. Sample 0 is on time and sample 1 lies half a chip later. Each
sample has a 4-bit two's-complement I and Q. The block takes a beat in every cycle in which ``west_valid``
is high and has no way to hold one back. Beats can come on every core cycle. At the chip rate of
1.2288 Mchip/s they come about once in 915 core cycles.

East outputs
~~~~~~~~~~~~

``east_sym`` is meaningful only in the cycle where ``east_sym_valid`` is high, and ``east_ind`` only where
``east_ind_valid`` is high. A soft symbol leaves at the fixed latency that the specification gives, counted
from the edge that sampled its last sample at the west port. An indicator decision comes no earlier than the
soft symbol that ends its period and before the next soft symbol.

AHB-Lite slave
--------------

The slave decodes a 4 KB space and takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at the end of an address phase. NONSEQ and SEQ are handled alike, and IDLE and BUSY get an OKAY
response with no wait state. Only word transfers are accepted (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0).
``ahb_hrdata`` is valid in the last cycle of an OKAY read.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and the second with it high, and
``ahb_hresp`` high in both. Wait states below are the data-phase cycles before the response, with
``ahb_hreadyout`` low and ``ahb_hresp`` low. The counts that depend on the crossing hold for both speed
grades, with ``core_clk`` at 1.125 GHz or 1.2 GHz and ``fabric_clk`` at 400 MHz. The 1.2 GHz grade
reaches the same counts because its bridge accepts the acknowledge only after the request has been up
for three fabric cycles. Where two counts are given, the phase of the clocks decides between them.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Access
     - Wait states
     - Response
   * - Fabric register, 0xF00 to 0xF08
     - 1
     - OKAY
   * - A size other than a word, a misaligned address, an unmapped address from 0xF0C, a write to
       ``STATUS``
     - 0
     - ERROR
   * - A word access below 0xF00 while ``STATUS[2]`` reads 1
     - 1
     - ERROR
   * - Core-domain register, or an address below 0xF00 that the core refuses
     - 5
     - OKAY or ERROR
   * - ``RESULT_w``
     - 5 or 6
     - OKAY
   * - Core-domain access whose address phase is the last data cycle of the previous core-domain access
     - 1 or 2 more
     - 
   * - Core-domain access whose address phase follows that cycle by one cycle
     - 0 or 1 more
     - 

Every address below 0xF00 is decoded in the core domain, so an unmapped one there, a write to a read-only
register and a refused write are all answered with ERROR after the crossing, in the same 5 wait states
as an OKAY access. A core-domain access that starts later than the cases above, or after a fabric
register access, gets no extra wait state. After a core-domain ERROR, an access whose address phase is
the second ERROR cycle gets 0 or 1 more, and a later one none.

Bridge
~~~~~~

The fabric side holds the address, the write data and the direction in registers that take no reset and
raises its request. The core synchronizes the request in two stages, acts on it only when it has risen
while the acknowledge is low, performs the access, holds the read data and the error flag and raises the
acknowledge. The fabric synchronizes the acknowledge in two stages, ends the AHB transfer and drops its
request. The core then drops the acknowledge once it sees the request low. This return to idle ends 1 or
2 fabric cycles after the AHB transfer completes. The fabric launches the next access only when the
acknowledge reads low, which is where the extra wait states of a close second access come from. The idle
state, with request and acknowledge low, is also the reset state on both sides.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and ignore writes. Every read-write register resets to 0.
An access to an unmapped address, a write to a read-only register and any transfer other than a word get
ERROR and change nothing. Any core-domain access while the core domain is in reset gets ERROR. Registers
from 0xF00 are in the fabric domain and all others in the core domain.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D475331
     - ``[31:0]`` identification ("MGS1").
   * - 0x004
     - ``CONTROL``
     - WO
     - reads 0
     - ``[0]`` search start, ``[1]`` capture start.
   * - 0x008
     - ``CORE_STATUS``
     - RO
     - 0
     - ``[0]`` search busy, ``[1]`` capture busy, ``[2]`` capture done, ``[3]`` configuration error,
       ``[4]`` readable result bank, ``[15:8]`` completed search count (wraps at 256).
   * - 0x00C
     - ``BEAT_COUNT``
     - RO
     - 0
     - ``[31:0]`` index that the next beat will get. Wraps at 2^32.
   * - 0x02C
     - ``SEARCH_LANE_CYCLES``
     - RO
     - 0
     - ``[31:0]`` cycles from the first lane cycle of the latest search to its last, inclusive. Cleared
       at an accepted start and held after the search.
   * - 0x030
     - ``SEARCH_ENTRIES``
     - RO
     - 24
     - ``[7:0]`` ENTRIES.

A write of ``CONTROL`` with bit 0 alone starts a search if the start check passes, and one with bit 1
alone starts a capture. The configuration error bit is set by a refused search start and cleared by an
accepted one. ``CORE_STATUS[2]`` rises, and capture busy falls, at the second core edge after the edge
that samples buffer chip 4,095 at the west port. It stays high until the next capture start or core reset.
A read after an accepted start returns search busy 1 until the search ends. When a search ends, the
readable bank bit toggles, the completed search count increments and the search busy bit falls, and a read
that sees busy low already sees the new bank and count.

Search configuration
~~~~~~~~~~~~~~~~~~~~

A write to any register of this group while a search runs gets ERROR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 8 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010
     - ``SEARCH_START_ROW``
     - RW
     - 0
     - ``[7:0]`` start row ``S_r``. The search starts at buffer chip ``16*S_r``.
   * - 0x014
     - ``SEARCH_COHERENT``
     - RW
     - 0
     - ``[1:0]`` coherent select, ``Nc = 64 << value`` chips.
   * - 0x018
     - ``SEARCH_DUMPS``
     - RW
     - 0
     - ``[6:0]`` noncoherent dumps ``M``, 1 to 64.
   * - 0x01C
     - ``SEARCH_SWEEPS``
     - RW
     - 0
     - ``[5:0]`` sweeps per pilot ``W``, 1 to 32.
   * - 0x020
     - ``SEARCH_PILOTS``
     - RW
     - 0
     - ``[5:0]`` pilots ``P``, 1 to 32.
   * - 0x100 + 4j
     - ``NEIGHBOR_j``, j < 32
     - RW
     - 0
     - ``[14:0]`` PN index ``phi_j`` of pilot ``j`` at buffer chip ``16*S_r``.

Combiner and indicator
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x024
     - ``COMBINER_CTRL``
     - RW
     - 0
     - ``[0]`` enable, ``[12:8]`` rounding shift.
   * - 0x028
     - ``INDICATOR_CTRL``
     - RW
     - 0
     - ``[3:0]`` indicator period minus 1, in combined symbols, ``[27:16]`` threshold.

Fingers
~~~~~~~

Finger ``f`` (0 to 3) has its registers at 0x200 + 0x40*f. Offsets 0x1C to 0x3C are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 8 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - ``FINGER_CTRL``
     - RW
     - 0
     - ``[0]`` enable, ``[1]`` tracking enable, ``[5:4]`` filter code (filter shift is code + 1).
   * - +0x04
     - ``FINGER_START_BEAT``
     - RW
     - 0
     - ``[31:0]`` beat count at which the finger starts.
   * - +0x08
     - ``FINGER_PN_I``
     - RW
     - 0
     - ``[14:0]`` I generator state of the first chip.
   * - +0x0C
     - ``FINGER_PN_Q``
     - RW
     - 0
     - ``[14:0]`` Q generator state of the first chip.
   * - +0x10
     - ``FINGER_CODE``
     - RW
     - 0
     - ``[5:0]`` data Walsh code, ``[13:8]`` quick-paging Walsh code, ``[21:16]`` start chip in the
       symbol, ``[24]`` start phase (the sample of the start beat that is the first chip's on-time
       sample), ``[28]`` start parity (parity of the first, possibly partial, symbol).
   * - +0x14
     - ``FINGER_TRACK``
     - RW
     - 0
     - ``[15:0]`` tracking threshold.
   * - +0x18
     - ``FINGER_STATUS``
     - RO
     - 0
     - ``[0]`` running (enabled and started at its start beat), ``[31:16]`` net slip count in half chips,
       signed, late slips positive.

A write of ``FINGER_CTRL`` with bit 0 set arms the finger. It drops whatever the finger was doing,
including its held products and its slip count, and the finger starts again at the beat whose count equals
``FINGER_START_BEAT``. A write with bit 0 clear stops the finger at once and clears its held products, and
the slip count stays until the next arm. The other fields are read when the finger starts, so you write
them before ``FINGER_CTRL``.

``FINGER_STATUS[0]`` rises at the core edge after the one that samples the start beat. A slip changes
``FINGER_STATUS[31:16]`` at the fourth core edge after the edge that samples the beat that completes the
early and late sums (one beat after the dump), and a stop or re-arm before then drops that slip.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x400 + 4w
     - ``RESULT_w``, w < 64
     - RO
     - ``[28]`` 0, ``[27:0]`` undefined
     - ``[27:10]`` energy, ``[9:0]`` position in half chips, ``[28]`` the bank that this word came from.

Word ``w = 2j + i`` is peak ``i`` of pilot ``j`` in the readable bank, which holds the last completed
search. Words of pilots that the search did not cover keep their content from an earlier search. After a
core reset the result words are undefined until a search ends.

Fabric status and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0xF00
     - ``STATUS``
     - RO
     - 
     - ``[0]`` search busy, ``[1]`` search done (the same bit as ``IRQ_STATUS[0]``), ``[2]`` core in
       reset, ``[3]`` capture done, ``[4]`` configuration error.
   * - 0xF04
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` search done, ``[1]`` capture done. Writing 1 clears a bit.
   * - 0xF08
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``[1:0]`` enables of the two interrupt sources.

``STATUS`` bits 0, 2, 3 and 4 are synchronized copies of core levels and follow them within 3 fabric
cycles. Every search end and every capture completion flips a toggle in the core domain, and the fabric
sets ``IRQ_STATUS[0]`` or ``IRQ_STATUS[1]`` when it sees the synchronized toggle change, within 4 fabric
cycles of the core event. ``ahb_irq`` follows in the same cycle. Every event sets its bit, also when a new
start is accepted right after it. An event in the same cycle as a write that clears its bit leaves the bit
set. A core reset returns the toggles to 0 without setting either bit.

Running a search
----------------

1. Write ``CONTROL`` with bit 1 to start a capture. ``BEAT_COUNT`` restarts at 0, and the next beat is
   buffer chip 0. The capture is complete when ``CORE_STATUS[2]`` reads 1.
2. Write the search configuration and the neighbor list.
3. Write ``CONTROL`` with bit 0. OKAY means that the search has started. ERROR means that it was refused,
   and ``CORE_STATUS[3]`` then reads 1.
4. Wait for ``IRQ_STATUS[0]``, or for the completed search count to change.
5. Read ``RESULT_0`` to ``RESULT_(2P-1)``. If bit 28 is not the same in every word, a later search ended
   while you were reading, so read the whole set again.

The capture can be restarted only while no search runs, and a search reads only a completed capture, so a
search never reads samples that are still being written. You can read the results of one search while the
next one runs.

Placing a finger on a path
--------------------------

``BEAT_COUNT`` numbers the beats from the last capture start, and buffer chip ``c`` is the beat numbered
``c``. The count keeps running after the capture stops, so the fingers and the search results share one
time base. A result word of pilot ``j`` gives the position ``pos`` in half chips. The chip of PN index
``phi_j + k`` then has its on-time sample at half chip ``2*(16*S_r + k) + pos``, counted from sample 0 of
buffer chip 0.

To start a finger on that path at a future beat ``B``:

* ``FINGER_START_BEAT`` = ``B``.
* Start phase = ``pos & 1``.
* The first chip has PN index ``t = (phi_j + B - 16*S_r - (pos >> 1)) mod 32768``. Write the I and Q
  generator states at index ``t`` to ``FINGER_PN_I`` and ``FINGER_PN_Q``.
* A cdma2000 Walsh symbol starts at a PN index that is a multiple of 64, so the start chip is ``t mod 64``.
  Give start parity 0 and enable the combiner before the first symbol ends, as for several fingers below.

Choose ``B`` ahead of the value that ``BEAT_COUNT`` returned by more than the beats that can arrive
before the ``FINGER_CTRL`` write completes. A finger whose start beat has already passed waits until the
count wraps.

To combine several fingers on one pilot, start them so that their symbols line up, all at chip 0 of the
same symbol. Choose a PN index ``t0`` that is a multiple of 64, take ``B_f = 16*S_r + (pos_f >> 1) + d``
with the same ``d`` for every finger, where ``d`` is congruent to ``t0 - phi_j`` modulo 32768 and puts
every ``B_f`` in the future, and give each finger the states at ``t0``, start chip 0, start parity 0 and
start phase ``pos_f & 1``. Fingers that are combined must lie within 63.5 chips (127 half chips) of each
other. With ``B_max`` the latest start beat:

1. Write ``COMBINER_CTRL`` with bit 0 clear, then program and arm the fingers.
2. Once every armed finger reads ``FINGER_STATUS[0]`` = 1, and before beat ``B_max + 63`` arrives, write
   ``COMBINER_CTRL`` with bit 0 set and the shift.

The combiner then starts with parity 0 and the first soft symbol is symbol ``t0/64``. Every soft symbol is
combined from the same symbol of all the fingers and leaves at the fixed latency. To change the shift
later, write ``COMBINER_CTRL`` again with bit 0 set, which does not restart the combiner.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Write to search configuration while a search runs
     - ERROR. The register keeps its value and the search is not affected. This holds from the cycle of
       the accepted start to the end of the search.
   * - Search start while a search runs
     - ERROR. The configuration error bit is set and the running search is not affected.
   * - Search start while a capture runs, or before a capture has completed
     - ERROR. The configuration error bit is set.
   * - Capture start while a search runs
     - ERROR. Nothing changes, and the configuration error bit keeps its value.
   * - Capture start while a capture runs
     - The capture restarts at buffer chip 0 and ``BEAT_COUNT`` restarts at 0. Capture done stays 0
       until the buffer is full again.
   * - ``CONTROL`` with both bits set
     - ERROR. Nothing starts, and the configuration error bit keeps its value.
   * - ``CONTROL`` with neither bit set
     - OKAY. Nothing happens.
   * - Capture start while fingers are armed or running
     - Running fingers go on. An armed finger compares its start beat with the restarted count.
   * - Beat in the cycle where a capture start takes effect
     - Either the last beat of the old count or buffer chip 0. Buffer chip ``c`` is always the beat that
       ``BEAT_COUNT`` numbered ``c``.
   * - Result read while a search ends
     - The word and its bit 28 come from the same bank. Which bank a read meets is free, so check bit 28
       over the whole set as described above.
   * - ``FINGER_CTRL`` write with bit 0 set while the finger runs, at any point in a symbol
     - The partial symbol is dropped, the held products and slip count are cleared and the finger starts
       again at its start beat. Until then it does not take part in combining. If the combiner was waiting
       for this finger's product, it releases the symbol in progress at the stop, outside the fixed
       latency.
   * - ``FINGER_CTRL`` write with bit 0 clear while the finger runs
     - The finger stops at once and its held products are cleared. The combiner goes on with the other
       fingers, so the symbol in progress and later ones lack this finger. If the combiner was waiting for
       this finger's product, it releases the symbol in progress at the stop, outside the fixed latency.
   * - Write to another finger register while the finger runs
     - No effect until the finger is armed and starts again.
   * - Write to another finger register between the arm and the start beat
     - Free. The finger may start with the old or the new value.
   * - ``COMBINER_CTRL`` write with bit 0 set while bit 0 reads 1
     - Only the shift changes, from the next release. The expected parity and the indicator period go on.
   * - ``COMBINER_CTRL`` write with bit 0 set while bit 0 reads 0
     - The combiner restarts with parity 0 and a new indicator period. It releases at once any products
       that the participating fingers already hold for parity 0, then for parity 1.
   * - ``COMBINER_CTRL`` write with bit 0 clear while the combiner is enabled
     - Nothing more is released. Symbols already released still leave, and a partial indicator period is
       dropped at the next enable. The fingers go on and each new symbol overwrites the held product of
       its parity.
   * - ``INDICATOR_CTRL`` write while the combiner runs
     - The new period and threshold apply from the next combined symbol. A period whose count already
       reaches the new length ends at that symbol.
   * - West beats while the core domain is in reset
     - Dropped. They are not counted, written or seen by the fingers.
   * - ``IRQ_STATUS`` clear in the cycle of a new event
     - The event wins and the bit stays set.
   * - Search or capture start accepted right after a search ended or a capture completed
     - The event sets its ``IRQ_STATUS`` bit as usual.
   * - Access while either domain is in reset
     - See Resets below.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

The core domain enters reset within 3 core cycles after ``core_rst_n`` falls. Then:

* Every core-domain flop takes its reset value. A running search or capture stops. The search
  configuration, the neighbor list and the finger, combiner and indicator settings return to 0, and
  ``CORE_STATUS``, ``BEAT_COUNT``, ``SEARCH_LANE_CYCLES`` and ``FINGER_STATUS`` read 0 once the core leaves
  reset.
* The fingers stop and their held products are cleared. ``east_sym_valid`` and ``east_ind_valid`` are low.
* West beats are dropped.
* The SRAMs keep their contents, but capture done is 0, so a new capture is needed before a search. The
  readable result bank is bank 0 again and the result words are undefined until a search ends.
* Within 3 fabric cycles after the core enters reset, ``STATUS[2]`` reads 1. Every core-domain access then
  gets ERROR, and an access that was waiting in the bridge ends with ERROR. A write that the core had
  already performed is undone by the reset.
* The fabric registers keep their values and stay accessible. The reset returns the done toggles to 0
  while the fabric masks them, so it sets no interrupt. A search or capture that ends within 2 fabric
  cycles before ``core_rst_n`` falls, or while the core is entering reset, may or may not set its bit.

The core leaves reset within 3 core cycles after ``core_rst_n`` rises. A beat sampled at the west port in
those cycles may be dropped, and later beats are taken. A core-domain access whose address phase ends
within 3 fabric cycles after ``core_rst_n`` rises gets either ERROR or its normal response, and later ones
get their normal response. ``STATUS[2]`` reads 0 once the fabric sees the core out of reset. The core
serves a new request only after it has seen the request low, so a request made before the reset is never
served.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The fabric flops take ``fabric_rst_n`` directly at the first ``fabric_clk`` edge where it is low. The core
sees the reset through one fabric register and its two-stage synchronizer, 2 to 3 core cycles after that
edge. Then:

* ``IRQ_STATUS`` and ``IRQ_ENABLE`` are 0, ``ahb_irq`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
  is OKAY. No transfer is taken while ``fabric_rst_n`` is low.
* The bridge request drops. While the core sees the fabric reset, its side of the bridge is idle, with the
  acknowledge low, and forgets a pending access. An access that was in the bridge when the reset began is
  performed once or not at all.
* The core domain goes on. A running search or capture continues, the fingers keep running, the
  configuration is kept and the result banks swap as usual.
* A search or capture that ends while ``fabric_rst_n`` is low sets no interrupt, except that one ending in
  the last 3 fabric cycles of the reset may set its bit. Read ``CORE_STATUS`` after a fabric reset to learn
  what happened.

The slave takes a transfer in the first cycle after ``fabric_rst_n`` rises and handles it normally. After
a reset of at least the minimum length the bridge is idle by then, so the access gets no extra wait state.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last long enough for every synchronizer, clock gate and handshake that it has to clear. A
synchronizer passes a reset on for as many whole cycles of its clock as the reset lasts, so the terms
below are lengths of the pulse at the port. With 0.888 ns for a core cycle and 2.5 ns for a fabric cycle:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``core_rst_n`` must cover
     - Needed
   * - Every core flop takes its reset at one edge of the synchronized reset. A gated flop gets that edge
       because its gate's enable includes the reset.
     - 1 core cycle
   * - The fabric sees the core in reset, ends a waiting access and drops its request. The level must still
       be seen when the cleared done toggles arrive one core cycle after it, so that they set no interrupt.
     - more than 1 core cycle and 1 fabric cycle (3.39 ns), so 4 core cycles (3.55 ns)
   * - Minimum
     - 10 core cycles (8.88 ns)

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``fabric_rst_n`` must cover
     - Needed
   * - The fabric flops take the reset.
     - 1 fabric cycle
   * - The reset register and the core synchronizer bring the reset into the core, which drops its
       acknowledge at most 3 core cycles (2.66 ns) after the first low edge, so before the third edge. The
       acknowledge then passes the fabric's two-stage synchronizer and reads low by the fourth edge, where
       the first access after a reset of this length launches.
     - 3 fabric cycles (7.5 ns)
   * - Minimum
     - 6 fabric cycles (15 ns)

Both minimums leave a margin over what the design needs. A source that counts the fabric clock meets the
``core_rst_n`` minimum with 4 fabric cycles (10 ns). When both resets are asserted together each must meet
its own minimum, and they may be released in either order. In mode ``shift`` the synchronized resets are
held inactive.

The synchronizer stages and the fabric's edge detectors take no reset, so they hold unknown values at
power-up. ``fabric_rst_n`` must then be low on at least the first 5 ``fabric_clk`` edges after
``core_rst_n`` falls, or after both clocks start if both resets are low from the beginning. The core clears
its done toggles at most 3 core cycles (2.66 ns) after the fall, the fabric's synchronizer takes them by
the third fabric edge, and they pass its second stage and the edge detector by the fifth, so no unknown
toggle sets an interrupt when the fabric leaves reset.
