Running the flow and the checks
===============================

Every result of Mangrove-SRCH is rebuilt from the checkout with ``make``. The layout is built by
OpenROAD-flow-scripts on the asap7 platform with the project's settings and hooks in ``flow/``. The
sign-off is the installed ``signoff`` command, which the make targets call, and the project's own
checks in ``scripts/`` and ``formal/`` run beside it. Results go to ``build/``. Make ``build/`` a link
to a folder outside the checkout if you want them to outlive it.

Tools
-----

You need the tools of the machine image:

* ``signoff``, the project's sign-off command, at ``/usr/local/bin``
* OpenROAD, and OpenROAD-flow-scripts in ``$FLOW_HOME``
* Yosys with read_slang
* Verilator 5 and Icarus Verilog
* KLayout
* SBY and EQY

Bench and continuous integration
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make ci``
     - The test command, which ``.ci/run`` runs step by step: lock, design and the twelve bench runs,
       coverage, the revisit covers, mutants, the flow through global placement with early sign-off
       and the floorplan and scan check for both grades (``make place-grades``), the four-state run,
       the scan shift, the SLVT share, the register map bench and that bench on its bad input. It
       takes about 15 minutes on 8 cores.
   * - ``make bench``
     - ``signoff run --only lock,design,bench``
   * - ``make coverage``
     - Line and branch coverage of the bench
   * - ``make revisit``
     - Hit count of the ``minimum_revisit`` cover of each register-file entry, from a bench build with
       cover points
   * - ``make mutants``
     - The mutant check of the bench
   * - ``make xcheck``
     - Four-state Icarus run of the RTL, in which no control output may be unknown after the resets
   * - ``make map-bench``
     - The register map bench (``scripts/map_bench.sv``), built with Verilator: every word of the
       4 KB space read after reset, every read-write register written with its own value, every
       unmapped word and read-only register written with all ones, and every word read again. A
       mapped word must answer OKAY, an unmapped word and a write to a read-only register ERROR, and
       every read-write register must read back its own value through its field mask. ``MAP_RTL``
       names another RTL folder and ``MAP_PERIOD_NS`` the core period (0.888 by default). Sign-off's
       coverage and mutant checks also run it, as an extra bench.

Layout to placement
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make place``
     - Synthesis, floorplan, power grid, scan swap and stitch, and global placement
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make check-floorplan``
     - Utilization, outline, macros, halos, channel blockages, pin sides, scan chains and layers on
       the placed database
   * - ``make rf-slack``
     - Worst setup slack of each register-file port at the slow corner, on every bit: write bits into
       the bank's entry registers, read bits out of them. A port with a bit that has no timed path fails.
   * - ``make scan-shift``
     - Shifts a pattern through each of the eight chains of the placed netlist and checks the order of
       every stage. Set ``DB_STAGE=6_final`` for the routed netlist.
   * - ``make vt-share``
     - SLVT share of the standard cells, which must be at most 35%

Full sign-off
-------------

``make signoff`` builds the layout to GDS (about 60 minutes on 8 cores) and runs the full sign-off
on it with ``signoff/mangrove_srch.toml``. The project's own checks of the routed layout, the capture
timing, the mutant proofs, the timing tables and the hand-off views with their read-back follow.
Beside them it runs the leakage recovery on that layout (``make eco-signoff``), with its own sign-off
and checks. The 1.2 GHz grade's flow runs from synthesis beside the base flow, and its sign-off and
checks run beside the recovery once both flows are done. The whole command takes about two hours.
Only a SIGNOFF PASS counts as signed off, and the command ends with a non-zero status when any step
fails. The log of the base layout's checks is ``build/base_checks.log``, and the 1.2 GHz grade's logs
are ``build/grade_flow.log`` and ``build/grade_checks.log``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make signoff``
     - The layout, both sign-offs and every check, as above
   * - ``make drc-draws``
     - After ``make signoff``, the DRC deck on twelve further window draws (``--seed 1`` to ``12``,
       about 40 minutes on 14 cores), and the map of the windows covered. For the layout of the
       leakage recovery set ``DRC_CONFIG=signoff/mangrove_srch_leakage.toml
       DRC_FULL=build/signoff/leakage DRC_PREFIX=build/signoff/leakage-drc-seed``, and for the
       1.2 GHz grade ``DRC_CONFIG=signoff/mangrove_srch_1200.toml DRC_FULL=build/signoff/grade1200
       DRC_PREFIX=build/signoff/grade1200-drc-seed``.
   * - ``make clean``
     - Removes the flow, sign-off and check results from ``build/``

The sign-off command can also be run on its own, from the root of the checkout. ``signoff help
checks`` lists every check.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - What it does
   * - ``signoff run signoff/mangrove_srch.toml -j 8``
     - Full sign-off of the base layout
   * - ``signoff run signoff/mangrove_srch_leakage.toml -j 8``
     - Full sign-off of the leakage recovery's layout, with the frozen check against the base layout
   * - ``signoff run CONFIG --release``
     - The same with the release bars, under which nothing may be open
   * - ``signoff run CONFIG --record``
     - Writes the run's figures to ``runs/signoff.csv``, against which the record check compares
   * - ``signoff run CONFIG --only CHECKS``
     - Only the named checks or groups (for example ``lock,design,bench``), which is no sign-off
   * - ``signoff run CONFIG --early DATABASE``
     - Constraints and taps on an unrouted database, which is no sign-off
   * - ``signoff run CONFIG --only drc --seed N``
     - The DRC deck on another draw of windows. ``--seed`` draws other mutants and sampled points for
       the other checks as well.

Leakage recovery
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make eco-leakage``
     - After the full sign-off of the base layout, the threshold swap on its routed database, with the
       repairs in shift, capture and func, and the variant ``leakage`` (final database, netlist, DEF,
       SPEF, GDS). It takes about 30 minutes at 4 threads, and the swap list is kept while the content
       of its inputs is unchanged.
   * - ``make eco-signoff``
     - ``make eco-leakage``, the full sign-off of its layout with ``signoff/mangrove_srch_leakage.toml``,
       and ``make eco-checks``
   * - ``make eco-checks``
     - On the layout of the recovery, the endpoint tables of both layouts and the slack policy, the
       power split of both, scan shift, SLVT share, capture timing, register-file port slack
       (``make eco-rf-slack``), the cells left at LVT and SLVT (``make vt-left``), the IR map, timing
       tables, the hand-off views and their read-back, and the drop at peak activity
   * - ``make endpoint-tables``
     - After ``make signoff``, the worst slack of every timing endpoint in modes func, shift and
       capture, setup at SS and hold at SS and FF, one table per mode and corner in
       ``build/endpoints/base``. ``ENDPOINT_ODB`` and ``ENDPOINT_WORK`` select another layout. Three
       sessions run at once.
   * - ``make slack-policy``
     - Holds every endpoint of the tables in ``SLACK_NEW`` (default ``build/endpoints/leakage``) to the
       smaller of its slack in ``SLACK_BASE`` (default ``build/endpoints/base``) and 10 ps. A missing
       endpoint or table fails.
   * - ``make power-split``
     - After ``make signoff``, leakage at TT, SS and FF and the workload power at TT of the routed
       layout by threshold flavor and unit, in ``build/power``. It fails when more than 0.1% of the
       pins lack annotated activity, or when the TT totals of the release layout differ from
       sign-off's by more than 0.005 mW.
   * - ``make vt-left``
     - Table and summary of the cells left at LVT and SLVT, by unit, class and setup slack
   * - ``make eco-rf-slack``
     - Worst setup slack of each register-file port on the recovery's routed database
   * - ``make flavor-pictures``
     - The standard cells by threshold flavor, for the base layout and the recovery's, in ``runs/``

1.2 GHz speed grade
-------------------

The 1.2 GHz grade is flow variant 1200, built from a copy of the RTL with ``eco/grade_1200.patch``
applied. Each ``grade-`` target below writes that copy first.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make grade-rtl``
     - Copies ``rtl/`` with the patch applied to ``build/grade_1200_rtl/rtl``. It writes only the files
       whose content changes, so that an unchanged copy starts no new synthesis, and removes files
       that ``rtl/`` no longer has. A patch that needs an offset or fuzz fails and leaves the copy as
       it was.
   * - ``make grade-flow``
     - The grade's layout from synthesis through GDS, with 6 threads
   * - ``make grade-place``
     - Synthesis through global placement of the grade
   * - ``make grade-early``
     - ``make grade-place``, then ``signoff run --early`` on the placed database, in
       ``build/signoff/early_1200``
   * - ``make grade-check-floorplan``
     - The floorplan and scan check on the grade's placed database
   * - ``make place-grades``
     - ``make place early check-floorplan`` and ``make grade-early grade-check-floorplan`` side by
       side, 4 threads each. Both logs are printed when both have finished, and the target fails if
       either grade's steps fail.
   * - ``make grade-signoff``
     - After ``make grade-flow`` and the base flow, the full sign-off of the grade with
       ``signoff/mangrove_srch_1200.toml``, in ``build/signoff/grade1200``. Its frozen check compares
       the ports, pins, pin order and outline with the base layout.
   * - ``make grade-checks``
     - After ``make grade-signoff``, the floorplan and scan check, scan shift, SLVT share, capture
       timing, register-file port slack, the IR map and timing tables (``build/tables_1200``), the
       hand-off views and their read-back (``build/handoff_1200``), the power split, the four-state
       run and the register map bench on the patched RTL, the locked bench at 0.820 ns,
       ``make grade-pin-file-check``,
       ``make grade-bridge-proof`` and ``make grade-mutants``. The drop at
       peak activity with the scaled macro power runs beside them, logged in
       ``build/ir_peak_1200.log``.
   * - ``make grade-pin-file``
     - Writes ``flow/pins_1125.tcl``, the grade's pins, from the base layout's final database
   * - ``make grade-pin-file-check``
     - Compares ``flow/pins_1125.tcl`` with the pins of the base layout in this build
   * - ``make grade-bridge-proof``
     - The proof of the patched bridge's acknowledge condition (``formal/grade_bridge.sby``) with every
       input free. A counterexample, an error, a time-out or an undecided proof fails.
   * - ``make grade-mutants``
     - The bridge proof and the bench on each mutant of the patched bridge in
       ``tests/cases/grade_1200_mutants``, the bench at 0.820 ns and then at 0.888 ns. It fails when a
       mutant survives both or does not build.
   * - ``make bench-period``
     - Every run of the locked bench with ``core_clk`` at ``BENCH_PERIOD_NS`` (0.820 by default), built
       with Verilator, with the symbol latency and the workload's hypotheses per cycle checked.
       ``BENCH_DESIGN`` selects the design description and ``BENCH_WORK`` the build folder.

Reports and hand-off
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make capture-timing``
     - After ``make signoff``, scan capture at 100 MHz, setup at SS and hold at SS and FF, on the
       routed layout with the parasitics of sign-off
   * - ``make mutant-proofs``
     - SBY proofs that mutants 107/108, 5 and 28 of the review draws change no output
   * - ``make tables``
     - Timing by mode, corner and clock, with each endpoint under the clock that reaches its cell,
       and the ten worst setup paths at SS and hold paths at FF, from the last full sign-off
       (``TABLES_PAGE=doc/signoff_timing.rst`` also rewrites the generated part of that page)
   * - ``make synth-paths``
     - The endpoints with the least slack in the synthesized netlist of ``FLOW_VARIANT``, timed on one
       clock at SS with no wires, which is how ABC sees them. ``SYNTH_PATHS_NETLIST`` selects another
       netlist, ``SYNTH_PATH_COUNT`` the count and ``SYNTH_PATHS_TO`` a register pattern.
   * - ``scripts/failing_classes.tcl`` and ``scripts/failing_classes.py``
     - The failing endpoints of a flow stage in one-corner sessions, on placement or global-route
       wires, grouped by check and unit with depth, wire share and flavor mix, and the reset entry's
       slack, for judging a run before detailed routing (see ``runs/1200-trial.rst``); their bad
       inputs are in ``tests/cases/report_scripts.sh``
   * - ``make ir-map``
     - Map of the static IR drop from the last full sign-off (``doc/ir_drop.png`` by default)
   * - ``make ir-peak``
     - Static IR drop of both nets at peak activity (search, four fingers, a beat every cycle) from a
       netlist simulation, at TT and fed at the M9 pins. It fails above 2%.
   * - ``make ir-steps``
     - The flow's IR analysis taken to the assumptions of sign-off one step at a time
   * - ``make handoff``
     - GDS, abstract LEF, netlists, SPEF, SDC and Liberty models of the routed block, in
       ``build/handoff/views``
   * - ``make handoff-check``
     - Reads each view back with the tool that would consume it and compares the models with the
       block

Checks on bad inputs
--------------------

Each check that the project writes is run on bad inputs, and each of these runs must fail. The
targets below pass only when the check fails on every one of its cases, and ``make grade-rtl-dates``
only when the copy changes exactly where its source did.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Bad inputs
   * - ``make own-checks-failing``
     - Scan shift with chain 5 cut and with two stages of chain 3 swapped, the four-state run on RTL
       without the interrupt status reset, the SLVT share with half the LVT cells swapped to SLVT, and
       the register map bench on RTL whose finger decode compares three offset bits
       (``make map-bench-mutant``, which must fail at the first finger offset that it maps, 0x220)
   * - ``make flow-check-floorplan-spoiled``
     - The floorplan check on a spoiled copy of the placed database
   * - ``make flow-rf-slack-spoiled``
     - The register-file port slack on placed databases with one write bit cut from its loads and with
       the clock taken off every entry register of bank 2
   * - ``make handoff-check-failing``
     - A truncated LEF, a constraint file that sources a machine path, a model SDC without the minimum
       delays of ``west_data``, models with hold arcs 20 ps short, and a model SDC with one delay
       2 ps off
   * - ``make capture-timing-failing``
     - Both clocks at 300 ps, the fabric clock cut behind its port, missing parasitics, a result line
       that cannot be read, and results without the ``fabric_clk`` hold section at FF
   * - ``make endpoint-tables-failing``
     - A missing database, a SPEF cut off inside its first net, a SPEF of one net, and the fabric
       clock cut
   * - ``make slack-policy-failing``
     - An endpoint below the floor, one below a base slack under 10 ps, a missing endpoint, a new
       endpoint below the floor, an unreadable line, a missing and an empty table, and the release
       tables with one slack 0.001 ps lower
   * - ``make eco-leakage-failing``
     - Swap lists with a wrong base master, a master of another footprint, and a row cut short
   * - ``make vt-left-failing``
     - A missing SPEF and a master without a flavor suffix
   * - ``make flavor-pictures-failing``
     - A missing database, a cell without a flavor suffix, and a picture with a cell of unknown
       flavor
   * - ``make ir-peak-failing``
     - A missing activity file, a voltage table cut off in a row, and VSS fed at its westmost strap
       alone
   * - ``make power-split-failing``
     - An empty and a truncated activity file, an unreadable row, and an internal power 0.1 mW off
       sign-off's
   * - ``make mutant-proofs-failing``
     - Mutants that change their outputs, on which each proof must end with a counterexample
   * - ``make worst-paths-failing``
     - The worst-path report on the base layout of the last full sign-off with a missing FF SPEF, a
       path count and a period that cannot be read, a SPEF of one net at SS and at FF, and more paths
       than there are endpoints
   * - ``make synth-paths-failing``
     - A missing netlist and a period that is not a number
   * - ``make grade-rtl-failing``
     - The grade's patch with a hunk moved by three lines and with other context, each of which must
       fail and leave every file and date of the copy unchanged
   * - ``make grade-rtl-dates``
     - An unchanged source, then an edited source file, a source file with an old date and a stale
       file in the copy. Only the edited file may be written again, and the stale file must go.
   * - ``make grade-mutants-failing``
     - A mutant of the patched bridge that changes nothing, which must survive and fail
       ``make grade-mutants``
   * - ``make grade-bridge-proof-failing``
     - The patched bridge with the acknowledge stuck at 1 in its condition, on which the bridge proof
       must end with a counterexample
   * - ``make grade-pin-file-failing``
     - A missing database, and a pin file with one pin moved by two tracks, each of which
       ``make grade-pin-file-check`` must fail
   * - ``make bench-period-failing``
     - A period that is not a number, a 4 ns core clock, a design description with an unknown run and
       one without the workload, a latency limit of 7 cycles, at least 64.5 hypotheses per cycle, a
       20 ms time-out, and RTL whose sequencer assertion fires at the end of every search
   * - ``make place-grades-failing``
     - Stand-in steps in which the 1.2 GHz grade fails. ``make place-grades`` must fail on that grade
       alone, after printing both logs.
   * - ``tests/cases/report_scripts.sh``
     - The report scripts, the DRC window map among them, and the CI runner on their bad inputs

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``doc/``
     - Specification, interface, design review, integration notes, release notes and this guide
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``model/``
     - Reference model of the searcher and the receiver
   * - ``tb/``
     - Self-checking top-level testbench
   * - ``sim/``
     - Simulation models of the clock-gate cell and both SRAMs
   * - ``flow/``
     - Constraints, the ORFS settings and hooks, the leakage recovery, the 1.2 GHz grade's rules and
       the hand-off rules
   * - ``eco/``
     - The RTL patch of the 1.2 GHz grade
   * - ``scripts/``
     - The project's own checks and reports
   * - ``formal/``
     - Equivalence proofs of mutants against the design
   * - ``signoff/``
     - Sign-off configuration, the locked limits and the open items
   * - ``runs/``
     - Run table, run records and the recorded sign-off figures
   * - ``tests/cases/``
     - Inputs that the project's checks are tested with
