# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Beside the searcher, four fingers demodulate the live
sample stream and send 6-bit soft symbols and quick-paging indicator decisions to the Viterbi decoder
east of the block. The host configures it and reads results over a 32-bit AHB-Lite slave. It is one
flat block, `mangrove_srch`, in ASAP7 at 1.125 GHz with six SRAM macros.

![Floorplan of run release-1.2: placed cells colored by unit, the four sample banks along the north edge from the west corner, the two result banks at the east edge, and the pins by group](doc/layout.png)

The picture is drawn by `scripts/render_layout.py --floorplan` from the placed database of run
release-1.2, whose placement release 1.3 keeps cell for cell; a routed view and the cells by
threshold flavor are in `runs/`.

Release 1.3 is signed off. It is release 1.2's routed layout after a scripted leakage recovery that
swapped 48,633 standard cells to a threshold flavor of lower leakage and changed nothing else. Run
release-1.3 is `make signoff` on a clean checkout of commit 5b496a8 with `build/` empty, as one
command: it rebuilt and signed off release 1.2's layout, ran the recovery, and gave SIGNOFF PASS on its
layout with 30 checks passed, the frozen check among them, and 4 not applicable.
`signoff run signoff/mangrove_srch_leakage.toml --release` on the same build gave SIGNOFF PASS as
well. The project's own checks passed on both layouts, and on the new one also the recovery's slack
policy, except that the command ended with status 2 on one report step: the base layout's IR map had
no folder to go to, so it and the base layout's timing tables were drawn afterwards on the same build
(fixed in c396f2c, `runs/release-1.3.rst`). The same command on commit 00d7202 (run release-1.3b)
ended with status 0, rebuilt the same layout byte for byte in its DEF, and passed both sign-offs and
`--release` again. Standard-cell leakage fell by 54.6% at TT and 52.6% at
SS. `signoff/pending` is empty. The setup margin is thin: +0.2 ps on `core_rst_n` into the reset
synchronizer, as in release 1.2.

## Targets and results

Bench figures come from `make bench`. Layout figures come from run release-1.3, which is
`make signoff` on a clean checkout of commit 5b496a8 (`runs/release-1.3.rst`), with extracted
parasitics and propagated clocks, for the layout of the leakage recovery.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup | 1.125 GHz (0.888 ns) at SS, 27 ps uncertainty, 5% OCV | +0.2 ps worst func SS; +294.5 ps shift SS |
| Hold at SS and FF | 8 ps uncertainty | func +27.1 ps SS, +10.7 ps FF; shift +27.1 ps SS, +10.7 ps FF |
| Per clock and mode | each clock's own worst setup and hold | core_clk: func setup +0.2 ps SS, hold +10.7 ps FF; shift setup +666.6 ps SS, hold +10.7 ps FF. fabric_clk: func setup +294.5 ps SS, hold +14.9 ps FF; shift setup +294.5 ps SS, hold +14.9 ps FF |
| Scan shift mode | 100 MHz | timed in mode shift (above); all eight chains of the routed netlist shift in order (`make scan-shift DB_STAGE=6_final`) |
| Scan capture | 100 MHz on both clocks (project check, not a sign-off mode) | core_clk setup +666.6 ps SS, hold +27.1 ps SS, +10.7 ps FF; fabric_clk setup +294.5 ps SS, hold +40.2 ps SS, +14.9 ps FF (`make capture-timing`) |
| West input delay | 355 ps | met; port registers within the 5% skew bound (8.6 ps from the mean at SS, limit 44.4 ps) |
| East output delay | 400 ps | met |
| AHB input and output delay | 1.25 ns | met |
| Sustained search throughput | 64 chip-hypotheses per cycle | 64.000 (bench workload) |
| Symbol latency | at most 10 core cycles | 8 for every symbol, RTL and both netlists |
| Outline | 2:1, 22,100 um2 at most | 210.06 x 105.03 um, 22,063 um2 |
| Starting utilization | 53% | 53.1% at the floorplan, 57.6% routed |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 |
| Static IR drop | within 2% per rail | VDD 0.68% (4.75 mV, at result bank 1), VSS 0.55% (3.82 mV) at TT on the workload, fed at the M9 pins (estimate: typical-only SRAM models); map in `doc/ir_drop.png`. At peak activity (search, all fingers, a beat every cycle): VDD 0.54%, VSS 0.63% (`make ir-peak`) |
| SLVT share | at most 35% of cells | 2.3% of 67,267 cells; 70.9% RVT, 26.8% LVT (`make vt-share`) |
| Register file | flops, per-port setup slack at SS | 4 x 6 x 46 flops; worst port +13.8 ps (rf_wr_data_1); table in the specification |
| DRC | nothing beyond a stock block | 0 markers beyond a stock block in the windows that sign-off drew and in twelve further draws on the same layout, 191 of 242 windows in all (`runs/release-1.3.rst`) |
| LVS, equivalence | clean | pass |
| Power | reported | 38.8 mW on the workload at TT (39.5 mW in release 1.2), 11.7 mW in the macros |
| Leakage recovery (release 1.3) | standard-cell leakage at least 50% below release 1.2's at TT and SS, no endpoint under the smaller of its release-1.2 slack and 10 ps, total power not higher | 54.7 uW at TT (-54.6%), 480.2 uW at SS (-52.6%); 149,027 endpoints of func, shift and capture at or above their floor (`make slack-policy`); power 38.78 against 39.47 mW |
| Size | about 50,000 cells (estimate) | 65,895 cells at synthesis, 67,267 placed and routed |
| Coverage, mutants | coverage from RTL freeze, mutants | 99.5% lines, 98.1% branches; 96.7% and 90% of mutants caught |
| Timing models (hand-off) | at most 5 ps optimistic and 30 ps pessimistic per port group | within 0.1 ps of the block in every port group, both modes, SS and FF (`make handoff-check`) |

## Release 1.3

Release 1.3 is the layout of run release-1.3 at commit 5b496a8 (`runs/release-1.3.rst`): release
1.2's routed layout with 48,633 of its 67,267 standard cells swapped to a threshold flavor of lower
leakage by `make eco-leakage`. Only cell masters changed. No cell moved, no wire changed, and the clock
network, the reset cells and the flops kept their flavor, which sign-off's frozen check confirms
against release 1.2's final database (ports, logic, placement, clock tree, pins, pin order, outline and
every routing and via layer). The RTL is still the one frozen at 6e1b53a, and the base flow builds and
signs off release 1.2's layout as before.

Changed since release 1.2:

- Standard-cell leakage fell by 54.6% at TT (120.5 to 54.7 uW) and by 52.6% at SS (1,013.8 to
  480.2 uW), by `make power-split` on both layouts. The workload power at TT fell from 39.47 to
  38.78 mW (internal 20.83 to 20.31, switching 8.74 to 8.64, leakage 0.89 to 0.83). The macros' 773 uW
  of leakage is not touched.
- Cells by flavor: 47,690 RVT, 18,006 LVT (8,064 of them flops) and 1,571 SLVT (2.3%), against 63,201
  LVT and 4,066 SLVT (6.0%).
- Every endpoint keeps at least the smaller of its release-1.2 slack and 10 ps, for setup at SS and
  hold at SS and FF in func, shift and capture (`make slack-policy`, 149,027 endpoints in nine
  tables). The worst setup slack is unchanged (+0.2 ps on `core_rst_n`); the worst hold slack rose from
  +7.3 to +10.7 ps at FF, and fabric_clk's worst setup fell from +414.0 to +294.5 ps.
- Flops keep their flavor. With them swapped (run leakage-1), their new clock-pin loads moved the mean
  clock arrival that the port budgets count from, sign-off took another reference register, and
  `core_rst_n` fell to -1.4 ps.
- The hand-off views of the new layout are written by `make signoff` to `build/handoff_leakage/views`
  and read back with the same bounds. The base layout's views stay in `build/handoff/views`.
- `runs/release-1.3-flavors.png` shows the cells by flavor (`make flavor-pictures`). The LVT cells
  left are the flops and clock cells all over the core and the logic of the fingers' critical paths.

## Release 1.2

Release 1.2 is the layout of run release-1.2 at commit 0e5d5a0 (`runs/release-1.2.rst`), the layout of
releases 1.0 and 1.1 rebuilt unchanged by one `make signoff` that gave SIGNOFF PASS. The RTL is still
the one frozen at 6e1b53a.

Changed since release 1.1:

- Timing models that chip integration can use. `write_timing_model` ignores the derates, counts each
  input arc from ahead of the port's driving cell and keeps one clock-to-output value, which made the
  release-1.1 models up to 55.7 ps optimistic in hold and 23.2 ps in setup. The models are now set
  from the block's own slack and arrivals: a late model for setup and an early one for hold per mode
  and corner. They match the block within 0.1 ps in every port group, and the hand-off check fails
  on a group more than 5 ps optimistic or 30 ps pessimistic (shown on models with hold arcs 20 ps
  short). The `fabric_rst_n` setup arc of release 1.1 was 39.5 ps long because it held 56.7 ps of the
  driving cell's delay into the pin's 13.6 fF less 17.3 ps of lost derates.
- The hand-off SDC files are written per mode and corner, each counting from the reference register
  that sign-off uses at that corner. `core_rst_n` now reads +0.2 ps at func SS with them, as in
  sign-off, and the check fails where any port's slack moves by more than 1 ps (shown on a delay
  2 ps off).
- Scan capture (`test_mode` 1, `scan_en` 0) is timed at 100 MHz as mode `capture` of the SDC by
  `make capture-timing`, inside `make signoff`: setup +461.6 ps, hold +7.3 ps at worst.
- The flow's IR report (7.97% on VDD and 12.41% on VSS at SS, vectorless, 178 mW) is explained step
  by step against sign-off's 0.68% and 0.55% in the specification: the vectorless rates through the
  PN jump's XOR network make almost all of the difference. At peak activity the drop is 0.54% on VDD
  and 0.64% on VSS.
- The open mutants of the seed 2 and 3 draws are killed by new bench steps (0, 96, 110 and 112 of
  seed 2, 2 of seed 3), and four mutants that change no output are proved equal to the design with
  SBY (`make mutant-proofs`, inside `make signoff`).

Delivered: the specification, interface, design review and integration notes in `doc/`, the
reference model, the RTL and the self-checking bench with twelve runs, the constraints for func, shift
and capture in one SDC, the flow settings and hooks, the routed layout, and the hand-off views from
`make handoff` (GDS, abstract LEF, netlists with and without supplies, SPEF, SDC per mode and corner
for the netlist and for the models, late and early Liberty models for func and shift at SS and FF, and
the scan chain listing).

Open, each with its figure, under What is open below.

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, at
/usr/local/bin), Verilator 5, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, and KLayout. Make `build/` a link to a folder outside the checkout if you want results
to outlive it.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` step by step: lock, design and the twelve bench runs, coverage, the revisit covers, mutants, the flow through global placement, early sign-off on the placed database, the floorplan and scan check, the four-state run, the scan shift and the SLVT share. About 14 minutes on 8 cores. |
| `make signoff` | Rebuilds the layout to GDS (about 60 minutes on 8 cores), runs the full sign-off and the project's own checks on the routed layout, times scan capture, runs the mutant proofs, writes the timing tables and the hand-off views, and reads the views back; then runs the leakage recovery on that layout (`make eco-signoff`) beside those checks. Only a SIGNOFF PASS there is signed off. |
| `make eco-leakage` | After the base layout's full sign-off: the threshold swap on its routed database, with the repairs in shift, capture and func, and the variant `leakage` (final database, netlist, DEF, SPEF, GDS). About 30 minutes at 4 threads; kept while its inputs' content is unchanged |
| `make eco-signoff` | `make eco-leakage`, the full sign-off of its layout with `signoff/mangrove_srch_leakage.toml`, and `make eco-checks` |
| `make flavor-pictures` | The standard cells by threshold flavor, for the base and the ECO layouts, in `runs/` |
| `make eco-checks` | On the ECO's layout: endpoint tables of both layouts and the slack policy, the power split of both, scan shift, SLVT share, capture timing, register-file port slack (`make eco-rf-slack`), the cells left at LVT and SLVT (`make vt-left`), the IR map, timing tables, the hand-off views and their read-back, and the drop at peak activity |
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
| `make capture-timing` | After `make signoff`: scan capture at 100 MHz, setup at SS and hold at SS and FF, on the routed layout with the sign-off's parasitics |
| `make endpoint-tables` | After `make signoff`: the worst slack of every timing endpoint in modes func, shift and capture, setup at SS and hold at SS and FF, one table per mode and corner in `build/endpoints/base` (`ENDPOINT_ODB` and `ENDPOINT_WORK` for another layout), three sessions at once |
| `make slack-policy` | Holds every endpoint of the tables in `SLACK_NEW` (default `build/endpoints/leakage`) to the smaller of its slack in `SLACK_BASE` (default `build/endpoints/base`) and 10 ps, and fails on a missing endpoint or table |
| `make power-split` | After `make signoff`: leakage at TT, SS and FF and the workload power at TT of the routed layout by threshold flavor and unit, in `build/power`. Fails when more than 0.1% of the pins lack annotated activity, or when the TT totals of the release layout differ from sign-off's by more than 0.005 mW |
| `make ir-peak` | Static IR drop of both nets at peak activity (search, four fingers, a beat every cycle) from a netlist simulation, at TT and fed at the M9 pins; fails above 2% |
| `make ir-steps` | The flow's IR analysis taken to sign-off's assumptions one step at a time |
| `make mutant-proofs` | SBY proofs that mutants 107/108, 5 and 28 of the review draws change no output |
| `make tables` | Timing by mode, corner and clock, and the ten worst functional paths, from the last full sign-off |
| `make handoff` | GDS, abstract LEF, netlists, SPEF, SDC and Liberty models of the routed block, in `build/handoff/views` |
| `make handoff-check` | Reads each view back with the tool that would consume it and compares the models with the block |
| `make drc-draws` | After `make signoff`: the DRC deck on twelve further window draws (`--seed 1` to `12`, about 40 minutes on 14 cores), and the map of the windows covered; `DRC_CONFIG=signoff/mangrove_srch_leakage.toml DRC_FULL=build/signoff/leakage DRC_PREFIX=build/signoff/leakage-drc-seed` for the ECO's layout |

`tests/cases/report_scripts.sh` runs the report scripts, the DRC window map among them, on their bad
inputs. Each of these runs its check on bad inputs, each of which must fail: `make
handoff-check-failing` (a truncated LEF, a constraint file that sources a machine path, a model SDC
without the minimum delays of `west_data`, models with hold arcs 20 ps short and a model SDC with one
delay 2 ps off), `make capture-timing-failing`, `make endpoint-tables-failing` (a missing database, a SPEF cut
off inside its first net, a SPEF of one net and the fabric clock cut), `make slack-policy-failing`
(an endpoint below the floor, one below a base slack under 10 ps, a missing endpoint, a new endpoint
below the floor, an unreadable line, a missing and an empty table, and the release tables with one
slack 0.001 ps lower), `make eco-leakage-failing` (swap lists with a wrong base master, a master of
another footprint and a row cut short), `make vt-left-failing` (a missing SPEF and a master without a
flavor suffix), `make ir-peak-failing`, `make power-split-failing` (an
empty and a truncated activity file, an unreadable row and an internal power 0.1 mW off sign-off's)
and `make mutant-proofs-failing`.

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
| `formal/` | Equivalence proofs of mutants against the design |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table, run records and the recorded sign-off figures |
| `tests/cases/` | Inputs that the project's checks are tested with |

## What is open

- The leakage recovery keeps every flop at LVT, 8,064 of them, 4,865 with more than 100 ps of setup
  slack. A flop of another flavor loads its clock net differently, which moves the mean clock arrival
  that the port budgets count from, and `core_rst_n` has only +0.2 ps against it (run leakage-1). The
  flops left hold about 21 uW of the 54.7 uW at TT.
- The swap step times SS and FF in one session, where the constraints choose their port reference
  register for both corners together; port slacks there differ from sign-off's by a picosecond or
  two. The endpoint tables and the slack policy judge the result in one-corner sessions instead.
- The DRC deck runs on a draw of 49 of the die's 242 windows. With twelve further draws (`make
  drc-draws`, on release 1.1's layout, which release 1.2 rebuilt unchanged) it reached 191 windows
  without a marker beyond a stock block's; the other 51, most of them over the sample banks, were not
  checked.
- The IR drop is fed at every M9 pin shape, so it leaves out the package, and the SRAMs have only
  typical models: the drop, power and SRAM path figures are estimates. The peak figure comes from a
  simulation without cell delays, so glitches are left out.
- Coverage is 99.5% of lines and 98.1% of branches. The searcher's 14-bit coherent and 18-bit energy
  saturation cannot be reached by any input (the specification derives why), and those branches stay
  uncovered.
- Three mutants survive the regular draw, and the mutant check passes its bars with them: a fabric
  reset that the core never sees (the interface allows an access caught by a fabric reset to be
  performed once or not at all), bit 4 of the sequencer's jump pilot counter stuck at 0 (only unused
  jumps change), and the second window row's fill condition inverted (the SRAM holds its read data).
  Of the review draws (`runs/review-mutants.rst`), mutant 26 of seed 2 (a result bank's clock gate on
  the falling edge) shows only with delays and rests on the timing sign-off. The proofs of 107/108, 5
  and 28 start from the reset state, and the one of 28 holds only at the specified clock ratio.
- The size is about 66,000 cells against the 50,000 of the estimate; the specification records the
  correction unit by unit.
- The timing models are exact where the pins are driven by `BUFx2_ASAP7_75t_R` and loaded with 5 fF,
  as the constraints assume. Their setup and hold arcs are single values, so a different driver on a
  pin with a long wire (`fabric_clk`, `fabric_rst_n`) or a different output load moves the result by
  up to a few picoseconds that the models can't show (`doc/integration.rst`).
- Scan capture is timed with both clocks at 100 MHz and without hold checks between them, so a
  pattern must pulse one clock per capture cycle. The switch of `scan_en` between shift and capture is
  covered only by the flow's repair.
- LVS as sign-off runs it traces metal to the cells' pins and does not see a supply pin left off its
  net; the grid check and the hand-off supply-netlist check do.
