# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Beside the searcher, four fingers demodulate the live
sample stream and send 6-bit soft symbols and quick-paging indicator decisions to the Viterbi decoder
east of the block. The host configures it and reads results over a 32-bit AHB-Lite slave. It is one
flat block, `mangrove_srch`, in ASAP7 at 1.125 GHz with six SRAM macros.

LAYOUT_PICTURE

The design is **not signed off**. It has reached global placement; the clock tree, routing and the
full sign-off run are the next work (see `runs/` and `signoff/pending`).

## Targets and results

Figures from the bench come from `make bench` on this commit; layout figures from run trial-24
(`runs/trial-24.rst`), with placement parasitics and ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (0.888 ns), 27 ps uncertainty, 5% OCV | +1.9 ps worst slack in func mode after global placement | trial-24 |
| Fabric clock, setup at SS | 400 MHz | about +840 ps after global placement | trial-24 |
| Hold at SS and FF | 8 ps uncertainty | not yet timed (no clock tree) | |
| Scan shift mode | 100 MHz | constraints pass early sign-off; not timed on a layout | trial-24 |
| West input delay | 355 ps | +294 ps port slack after placement | trial-32 |
| East output delay | 400 ps | +303 ps port slack after placement | trial-32 |
| AHB input and output delay | 1.25 ns | +902 ps in, +1,088 ps out after placement | trial-32 |
| Sustained search throughput | 64 chip-hypotheses per cycle (at least 63.9) | 64.000 | bench workload |
| Symbol latency, west beat to east soft symbol | at most 10 core cycles | 8 (every symbol) | bench workload, latency, deskew |
| Outline | 2:1, long side west to east | 210.06 x 105.03 um | trial-24 |
| Starting utilization | 53% | 52.9% at the floorplan, 55.6% placed | trial-24 |
| Routing layers | signals M1 to M7, power M8 and M9 | as set; checked by `scripts/check_floorplan.tcl` | trial-24 |
| Static IR drop | within 2% per rail | not yet measured | |
| SLVT share | at most 35% of cells | 5.6% of placed cells | trial-24 |
| Register file | flops from synthesis, no latches or macros; per-port setup slack at SS | 4 x 6 x 46 flops; worst port +123.2 ps (rf_wr_data_0) | trial-24 |
| Size | about 50,000 cells (estimate) | 65,901 cells at synthesis with ENTRIES = 24 | trial-24 |

## Using the repository

You need the tools of the machine image: `signoff` (the project's sign-off command, at
/usr/local/bin), Verilator 5, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, and KLayout. Make `build/` a link to a folder outside the checkout if you want results
to outlive it.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and the twelve bench runs, coverage, mutants, the flow through global placement, early sign-off on the placed database, the floorplan and scan check, the four-state run, the scan shift and the SLVT share. About 20 minutes on 8 cores. |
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

- Clock tree, routing, GDS and the full sign-off run have not been done. No hold, IR drop, DRC or
  LVS figure exists yet.
- Coverage (in CI) is 99.5% of lines and 97.7% of branches. The searcher's 14-bit coherent and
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
