Mangrove-SRCH release notes
===========================

Each release of Mangrove-SRCH is the layout of one run of ``make signoff`` on a clean checkout with
``build/`` empty. Releases 1.0 to 1.4 are built from the RTL frozen at 6e1b53a, and release 1.5
from that RTL with the status fix of commit dd13ebe. The 1.2 GHz grade applies
``eco/grade_1200.patch`` to a copy of the RTL. The run records are listed in
`Runs <../runs/index.rst>`_.

Release 1.5
-----------

Release 1.5 is the layout of run release-1.5b at commit 60a7a94 (`Run release-1.5b: release 1.5
from one clean make signoff <../runs/release-1.5b.rst>`_). Both grades are synthesized and laid out
again, in the outline and with the pins of release 1.4.

* A ``CORE_STATUS`` read that returns search busy 0 now always shows the new readable bank and the new
  completed search count. Before, a read in the core cycle after a search's last result write could
  return busy 0 and the new bank with the old count (0x00000214 after 0x00000205). The count now
  increments at the same edge as the bank and busy.
* The register-file port report times every bit of each write port into the bank's entry registers
  and of each read port out of them, and reports each bank's read row select. A port with a bit that
  has no timed path fails the report.
* The 1.125 GHz grade clocks its reset synchronizer from an early branch with one delay cell, as the
  1.2 GHz grade does. The first run of the new RTL (`run release-1.5 <../runs/release-1.5.rst>`_)
  missed the functional bound of ``core_rst_n`` by 10.0 ps with the two delay cells of release 1.4.
* Both grades take release 1.3's pin file, so their pins do not move with a new synthesis.

The base layout, its leakage recovery and the 1.2 GHz grade gave SIGNOFF PASS inside the make command,
and ``--release`` gave SIGNOFF PASS for the leakage recovery and the 1.2 GHz grade on the same build.
The 1.125 GHz grade has +10.6 ps of setup at SS and +11.3 ps of hold at FF after the recovery, and the
1.2 GHz grade +23.7 ps and +3.3 ps. Sign-off's DRC draw and twelve further draws found no marker
beyond a stock block's in 194 of the 242 windows of the 1.125 GHz layout and 196 of the 1.2 GHz
grade's. The documents also state the rules that the interface and
specification had left open: the start parity of a lone finger, wait states after a core-domain ERROR,
the edges of capture done and of ``FINGER_STATUS``, how long search busy stays high, and the symbol that
a stopped finger releases outside the fixed latency.

Release 1.4
-----------

Release 1.4 holds two grades. It is the layout of run release-1.4c at commit 5851ea4 (`Run
release-1.4c: release 1.4 from one clean make signoff <../runs/release-1.4c.rst>`_), which rebuilt
the layouts of run release-1.4b at commit 5cc3ea1 (`Run release-1.4b: both grades signed off
<../runs/release-1.4b.rst>`_) byte for byte and ended with status 0. The 1.125 GHz grade is release 1.3's layout, rebuilt byte for byte in its netlists
and DEF, with SIGNOFF PASS for the base layout and the leakage recovery.

The 1.2 GHz grade runs ``core_clk`` at 833 ps and is signed off: SIGNOFF PASS, and ``--release``
PASS once its figures were recorded from the same build. Its outline, ports, pins and pin order equal
the 1.125 GHz layout's. Three changes closed it after the first release attempt (run release-1.4,
which missed setup by 23.8 ps): the accumulate stages, the fingers and the combiner are kept as
modules in synthesis, so that ABC maps each for its own slowest path; every pin is placed from a
file written from the 1.125 GHz layout; and each synchronizer stage is placed beside the stage that
it feeds. Its reset entry is clocked from an early branch (+33.5 ps func setup at SS, +13.1 ps shift
hold at FF), and its bridge keeps 5 wait states for core-domain accesses at every clock phase
through a patch of the RTL, which a proof now covers. The make command of run release-1.4b ended with
status 2, because the grade's drop at peak activity could not read its SAIF. The check now reads a
table of net activity, and run release-1.4c passed it.

Run release-1.4, the first attempt, is kept in `its record <../runs/release-1.4.rst>`_. Besides the
grade, release 1.4 brings a short README, a timing table that attributes every endpoint to a clock,
and the ten worst paths of each grade.

Release 1.3
-----------

Release 1.3 is the layout of run release-1.3 at commit 5b496a8 (`Run release-1.3: the leakage
recovery and the release <../runs/release-1.3.rst>`_). It is release 1.2's routed layout with 48,633
of its 67,267 standard cells swapped to a threshold flavor of lower leakage by ``make eco-leakage``.
Only cell masters changed. No cell moved and no wire changed, and the clock network, the reset cells
and the flops kept their flavor. Sign-off's frozen check confirms this against release 1.2's final
database (ports, logic, placement, clock tree, pins, pin order, outline and every routing and via
layer). The base flow still builds and signs off release 1.2's layout.

Run release-1.3 rebuilt and signed off release 1.2's layout, ran the recovery, and gave SIGNOFF PASS
on the recovery's layout with 30 checks passed, the frozen check among them, and 4 not applicable.
``signoff run signoff/mangrove_srch_leakage.toml --release`` on the same build gave SIGNOFF PASS as
well. The project's own checks passed on both layouts, and on the new one the slack policy of the
recovery passed too. The command still ended with exit status 2 on one report step, because the base
layout's IR map had no folder to go to. That map and the base layout's timing tables were drawn
afterwards on the same build, and commit c396f2c makes the folder first.

Run release-1.3b is the same command on commit 00d7202. It ended with exit status 0 after 7,750 s,
rebuilt the same layout byte for byte in its DEF, and passed both sign-offs and ``--release`` (in
681 s) again. ``signoff/pending`` is empty. The setup margin is thin, +0.2 ps on ``core_rst_n`` into
the reset synchronizer, as in release 1.2.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Standard-cell leakage fell by 54.6% at TT (120.5 to 54.7 uW) and by 52.6% at SS (1,013.8 to
  480.2 uW), measured by ``make power-split`` on both layouts. The workload power at TT fell from
  39.47 to 38.78 mW (internal 20.83 to 20.31, switching 8.74 to 8.64, leakage 0.89 to 0.83). The
  773 uW of macro leakage is not touched.
* The cells by flavor are 47,690 RVT, 18,006 LVT (8,064 of them flops) and 1,571 SLVT (2.3%),
  against 63,201 LVT and 4,066 SLVT (6.0%) before.
* Every endpoint keeps at least the smaller of its release-1.2 slack and 10 ps, for setup at SS and
  hold at SS and FF in func, shift and capture (``make slack-policy``, 149,027 endpoints in nine
  tables). The worst setup slack is unchanged (+0.2 ps on ``core_rst_n``). The worst hold slack rose
  from +7.3 to +10.7 ps at FF, and the worst setup of ``fabric_clk`` fell from +414.0 to +294.5 ps.
* Flops keep their flavor. In run leakage-1 they were swapped too, and their new clock-pin loads
  moved the mean clock arrival that the port budgets count from. Sign-off then took another reference
  register and ``core_rst_n`` fell to -1.4 ps.
* ``make signoff`` writes the hand-off views of the new layout to ``build/handoff_leakage/views`` and
  reads them back with the same bounds. The base layout's views stay in ``build/handoff/views``.
* ``runs/release-1.3-flavors.png`` shows the cells by flavor (``make flavor-pictures``). The LVT cells
  left are the flops and clock cells all over the core and the logic of the fingers' critical paths.

Results
~~~~~~~

The bench figures come from ``make bench``. The layout figures come from run release-1.3 on the
layout of the leakage recovery, with extracted parasitics and propagated clocks. Run release-1.3b
rebuilt the same layout.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Target
     - Specification
     - Measured
   * - Core clock, setup
     - 1.125 GHz (0.888 ns) at SS, 27 ps uncertainty, 5% OCV
     - +0.2 ps worst func SS, +294.5 ps shift SS
   * - Hold at SS and FF
     - 8 ps uncertainty
     - func +27.1 ps SS and +10.7 ps FF, shift +27.1 ps SS and +10.7 ps FF
   * - Setup and hold per clock and mode
     - each clock's own worst setup and hold
     - ``core_clk`` func setup +0.2 ps SS, hold +10.7 ps FF, shift setup +666.6 ps SS, hold +10.7 ps
       FF. ``fabric_clk`` func setup +294.5 ps SS, hold +14.9 ps FF, shift setup +294.5 ps SS, hold
       +14.9 ps FF
   * - Scan shift mode
     - 100 MHz
     - timed in mode shift (above), and all eight chains of the routed netlist shift in order
       (``make scan-shift DB_STAGE=6_final``)
   * - Scan capture (a project check, not a sign-off mode)
     - 100 MHz on both clocks
     - ``core_clk`` setup +666.6 ps SS, hold +27.1 ps SS and +10.7 ps FF. ``fabric_clk`` setup
       +294.5 ps SS, hold +40.2 ps SS and +14.9 ps FF (``make capture-timing``)
   * - West input delay
     - 355 ps
     - met, with the port registers within the 5% skew bound (8.6 ps from the mean at SS, limit
       44.4 ps)
   * - East output delay
     - 400 ps
     - met
   * - AHB input and output delay
     - 1.25 ns
     - met
   * - Sustained search throughput
     - 64 chip-hypotheses per cycle
     - 64.000 (bench workload)
   * - Symbol latency
     - at most 10 core cycles
     - 8 for every symbol, in the RTL and both netlists
   * - Outline
     - 2:1, at most 22,100 um2
     - 210.06 x 105.03 um, 22,063 um2
   * - Starting utilization
     - 53%
     - 53.1% at the floorplan, 57.6% routed
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals on M2 to M7, supply pins on M9
   * - Static IR drop
     - within 2% per rail
     - VDD 0.68% (4.75 mV, at result bank 1) and VSS 0.55% (3.82 mV) at TT on the workload, fed at
       the M9 pins. This is an estimate, because the SRAMs have only typical models. The map is
       ``doc/ir_drop.png``. At peak activity (search, all fingers, a beat every cycle) VDD 0.54% and
       VSS 0.63% (``make ir-peak``)
   * - SLVT share
     - at most 35% of cells
     - 2.3% of 67,267 cells, with 70.9% RVT and 26.8% LVT (``make vt-share``)
   * - Register file
     - flops, per-port setup slack at SS
     - 4 x 6 x 46 flops, worst port +13.8 ps (``rf_wr_data_1``), table in the specification
   * - DRC
     - nothing beyond a stock block
     - 0 markers beyond a stock block in the windows that sign-off drew and in twelve further draws
       on the same layout, 191 of 242 windows in all
   * - LVS, equivalence
     - clean
     - pass
   * - Power
     - reported
     - 38.8 mW on the workload at TT (39.5 mW in release 1.2), 11.7 mW of it in the macros
   * - Leakage recovery
     - standard-cell leakage at least 50% below release 1.2's at TT and SS, no endpoint under the
       smaller of its release-1.2 slack and 10 ps, total power not higher
     - 54.7 uW at TT (-54.6%), 480.2 uW at SS (-52.6%). 149,027 endpoints of func, shift and capture
       at or above their floor (``make slack-policy``). Power 38.78 against 39.47 mW
   * - Size
     - about 50,000 cells (estimate)
     - 65,895 cells at synthesis, 67,267 placed and routed
   * - Coverage, mutants
     - coverage from RTL freeze, mutants
     - 99.5% of lines and 98.1% of branches, 96.7% and 90% of mutants caught
   * - Timing models (hand-off)
     - at most 5 ps optimistic and 30 ps pessimistic per port group
     - every view of the new layout read back within these bounds (``make handoff-check``). In run
       release-1.2 the models matched the block within 0.1 ps in every port group, both modes, SS and
       FF

Release 1.2
-----------

Release 1.2 is the layout of run release-1.2 at commit 0e5d5a0 (`Run release-1.2: timing models,
scan capture and the release <../runs/release-1.2.rst>`_). One ``make signoff`` rebuilt the layout of
releases 1.0 and 1.1 unchanged and gave SIGNOFF PASS, and ``--release`` passed on the same build.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The timing models can now be used by chip integration. ``write_timing_model`` ignores the
  derates, counts each input arc from ahead of the port's driving cell and keeps one clock-to-output
  value, so the release-1.1 models were up to 55.7 ps optimistic in hold and 23.2 ps in setup. The
  models are now set from the block's own slack and arrivals, with a late model for setup and an early
  one for hold per mode and corner. They match the block within 0.1 ps in every port group. The
  hand-off check fails on a group more than 5 ps optimistic or 30 ps pessimistic, as shown on models
  with hold arcs 20 ps short. The ``fabric_rst_n`` setup arc of release 1.1 was 39.5 ps long because
  it held 56.7 ps of the driving cell's delay into the pin's 13.6 fF less 17.3 ps of lost derates.
* The hand-off SDC files are written per mode and corner, each counting from the reference register
  that sign-off uses at that corner. With them ``core_rst_n`` reads +0.2 ps at func SS, as in
  sign-off. The check fails where the slack of any port moves by more than 1 ps, as shown on a delay
  2 ps off.
* Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed at 100 MHz as mode ``capture`` of the SDC
  by ``make capture-timing``, inside ``make signoff``. The worst setup is +461.6 ps and the worst
  hold +7.3 ps.
* The flow's IR report (7.97% on VDD and 12.41% on VSS at SS, vectorless, 178 mW) is explained step
  by step against sign-off's 0.68% and 0.55% in the specification. The vectorless rates through the
  XOR network of the PN jump make almost all of the difference. At peak activity the drop is 0.54% on
  VDD and 0.64% on VSS.
* The open mutants of the seed 2 and 3 draws are killed by new bench steps (0, 96, 110 and 112 of
  seed 2, and 2 of seed 3). Four mutants that change no output are proved equal to the design with
  SBY (``make mutant-proofs``, inside ``make signoff``).

Release 1.2 delivered the specification, interface, design review and integration notes, the
reference model, the RTL and the self-checking bench with twelve runs, the constraints for func,
shift and capture in one SDC, the flow settings and hooks, the routed layout, and the hand-off views
from ``make handoff``. The views are the GDS, an abstract LEF, netlists with and without supplies,
SPEF, SDC per mode and corner for the netlist and for the models, late and early Liberty models for
func and shift at SS and FF, and the scan chain listing.

Release 1.1
-----------

Release 1.1 is the layout of run release-1.1 at commit 69146f4 (`Run release-1.1: one make signoff
from a clean checkout <../runs/release-1.1.rst>`_). It is the layout of release 1.0, rebuilt unchanged
by one ``make signoff``, and it is the first run in which that command itself gave SIGNOFF PASS (29
checks passed and 5 not applicable). ``signoff run signoff/mangrove_srch.toml --release`` on the same
build passed as well. The hand-off check now also reads the per-corner SDC files back. Twelve further
DRC draws on this layout reached 191 of the 242 windows with no marker beyond a stock block's. A
second clean ``make signoff`` at fdd6322 (run release-1.1-recheck), with the later bench, crossing
and hand-off check changes, gave SIGNOFF PASS again on the same layout.

Release 1.0
-----------

Release 1.0 is the layout of run release-1.0 at commit 2281e3d (`Run release-1.0: make signoff from
a clean checkout <../runs/release-1.0.rst>`_). The verdict of that ``make signoff`` was SIGNOFF FAIL
on the record check alone, because ``runs/signoff.csv`` then held the figures of run close4 (setup
-28.9 ps, now +0.2 ps). The figures were recorded again on the same build with ``signoff run
--record`` and committed, and ``signoff run signoff/mangrove_srch.toml --release`` then gave SIGNOFF
PASS with 29 checks passed and 5 not applicable.

The routed layout measures 210.06 x 105.03 um with 67,267 cells and six SRAM macros. Setup is
+0.2 ps at SS on ``core_rst_n`` and +1.7 ps on a filter register of a finger, hold is +7.3 ps at FF
and +20.5 ps at SS, the worst setup in mode shift is +461.6 ps,
the IR drop is 0.68% (estimate), and no DRC marker beyond a stock block was found in the windows that
sign-off drew. LVS and equivalence are clean, and the workload takes 39.5 mW. The SLVT share is 6.0%
and the worst register-file port has +92.5 ps. The hand-off views from ``make handoff`` were the GDS,
an abstract LEF, netlists with and without supplies, SPEF, SDC per mode and per mode and corner,
Liberty models for func and shift at SS and FF, and the scan chain listing.
