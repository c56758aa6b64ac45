# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Beside the searcher, four fingers demodulate the live
sample stream and send 6-bit soft symbols and quick-paging indicator decisions to the Viterbi decoder
east of the block. The host configures it and reads results over a 32-bit AHB-Lite slave. It is one
flat block, `mangrove_srch`, in ASAP7 at 1.125 GHz with six SRAM macros.

![Floorplan of run release-1.1: placed cells colored by unit, the four sample banks along the north edge from the west corner, the two result banks at the east edge, and the pins by group](doc/layout.png)

The picture is drawn by `scripts/render_layout.py --floorplan` from the placed database; a routed
view is in `runs/`.

Release 1.1 is signed off. Run release-1.1 is `make signoff` on a clean checkout of commit 69146f4
with `build/` empty, as one command, and its sign-off gave SIGNOFF PASS with 29 checks passed and 5
not applicable; `signoff run signoff/mangrove_srch.toml --release` on the same build gave SIGNOFF PASS
as well. The project's own checks on the routed layout (scan shift, four-state run, SLVT share,
register-file port slack) and the hand-off views and their read-back passed in the same command. The
run rebuilt the layout of release 1.0 unchanged, so the figures below are those of both. A second clean
`make signoff` at fdd6322, with the later bench, crossing and hand-off-check changes, gave SIGNOFF
PASS again on the same layout.
`signoff/pending` is empty. The setup margin is thin: +0.2 ps on `core_rst_n` into the reset
synchronizer and +1.7 ps on a finger's filter register at SS.

## Targets and results

Bench figures come from `make bench`. Layout figures come from run release-1.1, which is
`make signoff` on a clean checkout of commit 69146f4 (`runs/release-1.1.rst`), with extracted
parasitics and propagated clocks.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1.125 GHz (0.888 ns) at SS, 27 ps uncertainty, 5% OCV | +0.2 ps worst func SS; +461.6 ps shift SS |
| Hold at SS and FF | 8 ps uncertainty | func +20.5 ps SS, +7.3 ps FF; shift +20.5 ps SS, +7.3 ps FF |
| Per clock and mode | each clock's own worst setup and hold | core_clk: func setup +0.2 ps SS, hold +7.3 ps FF; shift setup +688.9 ps SS, hold +7.3 ps FF. fabric_clk: func setup +414.0 ps SS, hold +15.0 ps FF; shift setup +461.6 ps SS, hold +15.0 ps FF |
| Scan shift mode | 100 MHz | timed in mode shift (above); all eight chains of the routed netlist shift in order (`make scan-shift DB_STAGE=6_final`) |
| West input delay | 355 ps | met; port registers within the 5% skew bound (8.6 ps from the mean at SS, limit 44.4 ps) |
| East output delay | 400 ps | met |
| AHB input and output delay | 1.25 ns | met |
| Sustained search throughput | 64 chip-hypotheses per cycle | 64.000 (bench workload) |
| Symbol latency | at most 10 core cycles | 8 for every symbol, RTL and both netlists |
| Outline | 2:1, 22,100 um2 at most | 210.06 x 105.03 um, 22,063 um2 |
| Starting utilization | 53% | 53.1% at the floorplan, 57.6% routed |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 |
| Static IR drop | within 2% per rail | VDD 0.68% (4.75 mV, at result bank 1), VSS 0.55% (3.88 mV) at TT, fed at the M9 pins (estimate: typical-only SRAM models); map in `doc/ir_drop.png` |
| SLVT share | at most 35% of cells | 6.0% of 67,267 cells (`make vt-share DB_STAGE=6_final`) |
| Register file | flops, per-port setup slack at SS | 4 x 6 x 46 flops; worst port +92.5 ps (rf_wr_data_0); table in the specification |
| DRC | nothing beyond a stock block | 0 markers beyond a stock block in the windows that sign-off drew and in twelve further draws, 191 of 242 windows in all (`runs/release-1.1.rst`) |
| LVS, equivalence | clean | pass |
| Power | reported | 39.5 mW on the workload at TT, 11.7 mW in the macros |
| Size | about 50,000 cells (estimate) | 65,895 cells at synthesis, 67,267 placed and routed |
| Coverage, mutants | coverage from RTL freeze, mutants | 99.5% lines, 98.1% branches; 96.7% and 90% of mutants caught |

## Release 1.1

Release 1.1 is the layout of run release-1.1 at commit 69146f4 (`runs/release-1.1.rst`). It is the
layout of release 1.0 (run release-1.0, commit 2281e3d), rebuilt unchanged by one `make signoff`
that gave SIGNOFF PASS. Since then the hand-off check also reads the per-corner SDC files back.

Delivered:

- The specification, interface, design review and integration notes in `doc/`, the reference model,
  the RTL (frozen at 6e1b53a) and the self-checking bench with twelve runs.
- Constraints for the func and shift modes in one SDC, the ORFS settings and the project's hooks for
  floorplan, macros, pins, power grid, scan, clock tree and repair, all rebuilding from this
  checkout.
- A routed layout of 210.06 x 105.03 um with 67,267 cells and six SRAM macros: setup +0.2 ps at SS,
  hold +7.3 ps at FF, IR drop 0.68% (estimate), no DRC marker beyond a stock block in the windows
  sign-off drew, LVS and equivalence clean, 39.5 mW on the workload.
- Hand-off views from `make handoff`: GDS, abstract LEF, netlists with and without supplies, SPEF,
  SDC per mode and per mode and corner, Liberty models for func and shift at SS and FF, and the scan
  chain listing.

Open, each with its figure, under What is open below.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, at
/usr/local/bin), Verilator 5, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, and KLayout. Make `build/` a link to a folder outside the checkout if you want results
to outlive it.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` step by step: lock, design and the twelve bench runs, coverage, the revisit covers, mutants, the flow through global placement, early sign-off on the placed database, the floorplan and scan check, the four-state run, the scan shift and the SLVT share. About 14 minutes on 8 cores. |
| `make signoff` | Rebuilds the layout to GDS (about 60 minutes on 8 cores), runs the full sign-off and the project's own checks on the routed layout, draws the IR drop map, writes the timing tables and the hand-off views, and reads the views back. Only a SIGNOFF PASS there is signed off. |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage` | Line and branch coverage of the bench |
| `make revisit` | Hit count of each register-file entry's `minimum_revisit` cover, from a bench build with cover points |
| `make mutants` | The mutant check of the bench |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitch, global placement (ORFS on asap7) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization, outline, macros, halos, channel blockages, pin sides, scan chains and layers on the placed database |
| `make flow-check-floorplan-spoiled` | The same check on a spoiled copy of the database, which must fail |
| `make rf-slack` | Worst setup slack of each register-file port at the slow corner |
| `make scan-shift` | Shifts a pattern through each of the eight chains of the placed netlist (DB_STAGE=6_final for the routed one) and checks every stage's order |
| `make xcheck` | Four-state Icarus run of the RTL: no control output unknown after the resets |
| `make vt-share` | SLVT share of the standard cells, at most 35% |
| `make own-checks-failing` | Each of the three checks above on a bad input, which must fail |
| `make tables` | Timing by mode, corner and clock, and the ten worst functional paths, from the last full sign-off |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC and Liberty models of the routed block, in `build/handoff/views` |
| `make handoff-check` | Reads each view back with the tool that would consume it and compares the models with the block |
| `make drc-draws` | After `make signoff`: the DRC deck on twelve further window draws (`--seed 1` to `12`, about 40 minutes on 14 cores), and the map of the windows covered |

`tests/cases/report_scripts.sh` runs the report scripts, the DRC window map among them, on their bad
inputs, and `make handoff-check-failing` runs the hand-off check on a truncated LEF, a constraint file
that sources a machine path and a corner constraint file without the minimum delays of `west_data`;
each must fail.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model of the searcher and the receiver |
| `tb/` | Self-checking top-level testbench |
| `sim/` | Simulation models of the clock-gate cell and both SRAMs |
| `flow/` | Constraints, the ORFS settings and hooks, and the hand-off rules |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tests/cases/` | Inputs that the project's checks are tested with |

## What is open

- The DRC deck runs on a draw of 49 of the die's 242 windows. With twelve further draws (`make
  drc-draws`) it reached 191 windows without a marker beyond a stock block's; the other 51, most of
  them over the sample banks, were not checked.
- The IR drop is fed at every M9 pin shape, so it leaves out the package, and the SRAMs have only
  typical models: the drop, power and SRAM path figures are estimates.
- Coverage is 99.5% of lines and 98.1% of branches. The searcher's 14-bit coherent and 18-bit energy
  saturation cannot be reached by any input (the specification derives why), and those branches stay
  uncovered.
- Three mutants survive the bench, and the mutant check passes its bars with them: a fabric reset
  that the core never sees (the interface allows an access caught by a fabric reset to be performed
  once or not at all), bit 4 of the sequencer's jump pilot counter stuck at 0 (only unused jumps
  change), and the second window row's fill condition inverted (the SRAM holds its read data).
  A second draw (`--seed 1`, `runs/review-mutants.rst`) left two: a capture that ran on through a core
  reset, now caught by the `reset_random` run, and a synchronizer one stage short, which only moves
  a status within its stated bound and which the crossings check now rejects on the netlist
  (`stages = 2`). Two more draws (`--seed 2` and `3`) left ten. Six change no output by the
  reasoning in that record and one shows only with delays; three are open with no test: a bit of
  finger 1's held quick-paging product, finger 1's PN load one cycle after its arm write, and a bit
  of finger 2's early-tap carry, each of which matters only near a threshold or in one cycle.
- The size is about 66,000 cells against the 50,000 of the estimate; the specification records the
  correction unit by unit.
- The Liberty models are optimistic for hold by up to 55.7 ps at the block's pins. `fabric_rst_n`
  setup is 29.7 ps pessimistic, because the model's setup arc is 39.5 ps longer than the block's
  worst path needs; why the model writer gives it was not traced (`doc/integration.rst`).
- The hand-off mode SDC files count from a reference register whose clock arrives 1.7 ps after the SS
  mean, so timed with them `core_rst_n` reads -1.5 ps at func SS against +0.2 ps in sign-off.
- No scan capture mode (test_mode 1, scan_en 0) is timed.
- LVS as sign-off runs it traces metal to the cells' pins and does not see a supply pin left off its
  net; the grid check and the hand-off supply-netlist check do.
