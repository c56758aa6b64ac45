# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Beside the searcher, four fingers demodulate the live
sample stream and send 6-bit soft symbols and quick-paging indicator decisions to the Viterbi decoder
east of the block. The host configures it and reads results over a 32-bit AHB-Lite slave. It is one
flat block, `mangrove_srch`, in ASAP7 at 1.125 GHz with six SRAM macros.

![Routed layout of run route-24: the four sample banks along the north edge from the west corner, the two result banks at the east edge](doc/layout.png)

The picture is drawn from the GDS by `scripts/render_layout.py`.

The design is **not signed off**. The full sign-off of the first routed layout (run route-24)
passes 26 of its 29 checks; hold in scan shift on one pin and two DRC rules at the supply via stacks
are open, each listed in `signoff/pending` with its figure and cause.

The RTL is frozen as of commit 6e1b53a ("Set ENTRIES to 24, register the fabric reset ..."). From
there on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Bench figures come from `make bench`; layout figures from the sign-off of run route-24
(`runs/route-24.rst`), with extracted parasitics and propagated clocks, unless the row names
another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.125 GHz (0.888 ns) at SS, 27 ps uncertainty, 5% OCV | +16.2 ps worst slack in func | route-24 |
| Hold at SS and FF | 8 ps uncertainty | +21.8 ps SS and +5.4 ps FF in func; -8.3 ps in shift on core_rst_n (open) | route-24 |
| Fabric clock | 400 MHz, asynchronous | met (all setup in func at +16.2 ps or better) | route-24 |
| Scan shift mode | 100 MHz | setup met; hold open on one pin; all eight chains of the routed netlist shift in order (`make scan-shift DB_STAGE=6_final`) | route-24 |
| West input delay | 355 ps | met; port registers within 11.9 ps of the mean clock | route-24 |
| East output delay | 400 ps | met | route-24 |
| AHB input and output delay | 1.25 ns | met | route-24 |
| Sustained search throughput | 64 chip-hypotheses per cycle (at least 63.9) | 64.000 | bench workload |
| Symbol latency, west beat to east soft symbol | at most 10 core cycles | 8 for every symbol, RTL and both netlists | bench, gatesim |
| Outline | 2:1, long side west to east | 210.06 x 105.03 um | route-24 |
| Starting utilization | 53% | 52.9% at the floorplan, 55.6% placed, 59.2% routed | trial-24, route-24 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 only, supply pins on M9 | route-24 |
| Static IR drop | within 2% per rail | 0.42% VDD, 0.44% VSS at TT, fed at the M9 pins (estimate: typical-only SRAM models); map in `doc/ir_drop.png` | route-24 |
| SLVT share | at most 35% of cells | 5.5% of the routed cells (`make vt-share DB_STAGE=6_final`) | route-24 |
| Register file | flops from synthesis, no latches or macros; per-port setup slack at SS | 4 x 6 x 46 flops; worst port +78.1 ps (rf_wr_data_0) | route-24 |
| DRC | the kit's deck, nothing beyond a stock block | 410 markers in two rules at the supply via stacks (open) | route-24 |
| LVS, equivalence | clean | pass (pins and nets traced; final netlist proved equal to the RTL) | route-24 |
| Power | reported | 39.6 mW on the workload at TT, 11.7 mW in the macros | route-24 |
| Size | about 50,000 cells (estimate) | 65,901 cells at synthesis with ENTRIES = 24 | trial-24 |

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, at
/usr/local/bin), Verilator 5, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, and KLayout. Make `build/` a link to a folder outside the checkout if you want results
to outlive it.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and the twelve bench runs, coverage, mutants, the flow through global placement, early sign-off on the placed database, the floorplan and scan check, the four-state run, the scan shift and the SLVT share. About 20 minutes on 8 cores. |
| `make signoff` | Rebuilds the layout to GDS (about 90 minutes on 8 cores), runs the full sign-off and the project's own checks on the routed layout, and draws the IR drop map. Only a SIGNOFF PASS there is signed off. |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage` | Line and branch coverage of the bench |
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

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model of the searcher and the receiver |
| `tb/` | Self-checking top-level testbench |
| `sim/` | Simulation models of the clock-gate cell and both SRAMs |
| `flow/` | Constraints and the ORFS settings and hooks |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Run table and run records |
| `tests/cases/` | Inputs that the project's checks are tested with |

## What is open

- `signoff/pending` lists the open sign-off items: hold in scan shift on `core_rst_n` (-8.3 ps, the
  next layout repairs it) and DRC rules M6.W.2 and V7.M7.EN.1 at the M5-to-M8 supply via stacks
  (the power grid needs narrower M8 straps or an M7 strap level, and a rebuild from the floorplan).
- The DRC deck ran on 49 of the die's 242 windows, as sign-off draws them; the full count is larger.
- The IR drop is fed at every M9 pin shape, so it leaves out the package, and the SRAMs have only
  typical models: the drop and power figures are estimates.
- Coverage (in CI) is 99.5% of lines and 98.1% of branches. The searcher's 14-bit coherent and
  18-bit energy saturation cannot be reached by any input (the specification derives why), and
  those branches stay uncovered.
- Three mutants survive the bench, and the mutant check passes its bars with them (29 of 30 and
  18 of 20): a fabric reset that the core never sees (the interface allows an access caught by a
  fabric reset to be performed once or not at all, so no port shows the difference); bit 4 of the
  sequencer's jump pilot counter stuck at 0 (the counter only stops the jump unit after the last
  pilot, so only unused jumps change); and the second window row's fill condition inverted (the SRAM
  holds its read data, so the load register still takes the right row before the swap).
- The size is about 66,000 cells against the 50,000 of the estimate; the specification records the
  correction.
- The Makefile does not yet write the hand-off views (LEF, Liberty); the flow writes the GDS,
  netlist, SPEF and SDC under `build/flow/results`.
