# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Four fingers demodulate the live samples and send 6-bit
soft symbols and quick-paging indicator decisions to the Viterbi decoder east of the block. The host
reaches it over a 32-bit AHB-Lite slave. It is one flat block, `mangrove_srch`, in ASAP7 with six SRAM
macros, in two grades: 1.125 GHz and 1.2 GHz.

![Floorplan of run release-1.2: placed cells colored by unit, the four sample banks along the north edge from the west corner, the two result banks at the east edge, and the pins by group](doc/layout.png)

The picture is drawn by `scripts/render_layout.py --floorplan` from the placed database of run
release-1.2, whose placement release 1.3 keeps cell for cell.

## Targets and results

Release 1.4 holds two grades of the block in the same outline and pins. Its record is run
release-1.4c, one `make signoff` on a clean checkout of commit 5851ea4 with `build/` empty, which
ended with status 0; see `runs/release-1.4c.rst`. It rebuilt the layouts of run release-1.4b
(commit 5cc3ea1) byte for byte.

- The 1.125 GHz grade is release 1.3's layout, rebuilt byte for byte in its netlist and DEF: the
  base layout and its leakage recovery, both SIGNOFF PASS.
- The 1.2 GHz grade (core_clk at 833 ps) is signed off: SIGNOFF PASS in `make signoff` and with
  `--release` on the same build. Its pins, pin order, ports and outline equal the
  1.125 GHz layout's (sign-off's frozen check). It is synthesized with the accumulate stages, the
  fingers and the combiner kept as modules (run 1200-d), and its reset entry is clocked from an early
  branch of the tree.

Figures are at SS with extracted parasitics unless a corner is named, all from run release-1.4c
(equal to run release-1.4b's).

| Target | Specification | 1.125 GHz | 1.2 GHz |
|---|---|---|---|
| Setup | the period at SS, 27 ps uncertainty, 5% OCV | +0.2 ps func (`core_rst_n`, 888 ps) | +21.3 ps func, +467.9 ps shift (833 ps) |
| Hold | 8 ps uncertainty, SS and FF | +10.7 ps FF | +3.4 ps FF, +9.5 ps SS |
| Reset entry (`core_rst_n`) | func setup at SS, shift hold at FF | +0.2 ps, +22.2 ps | +33.5 ps, +13.1 ps (early clock branch) |
| Scan at 100 MHz | shift and capture timed | capture setup +294.5 ps, hold +10.7 ps FF; eight chains shift | capture setup +628.7 ps, hold +3.4 ps FF; eight chains shift |
| Port delays | west 355 ps, east 400 ps, AHB 1.25 ns | met | met |
| Throughput, latency | 64 hypotheses a cycle, at most 10 cycles | 64.000, 8 cycles | 64.000, 8 cycles at 0.833 and 0.820 ns |
| Outline, pins | 2:1, at most 22,100 um2; the 1.2 GHz grade in the 1.125 GHz grade's place | 210.06 x 105.03 um | equal outline, ports, pins and pin order |
| Static IR drop | within 2% per rail | 0.68% VDD, 0.55% VSS at TT (estimate) | 0.787% at TT; 0.575% VDD, 0.798% VSS at peak (estimates) |
| SLVT share | at most 35% of cells | 2.3% | 10.6% of 72,282 |
| Register file | port setup slack | +13.8 ps worst | +148.9 ps worst |
| DRC, LVS | clean | pass; 191 of 242 windows drawn | pass; 194 of 242 windows drawn |
| Power | reported, workload at TT | 38.8 mW | 42.5 mW |
| Sign-off | SIGNOFF PASS and `--release` PASS | both layouts PASS, `--release` PASS | PASS, `--release` PASS |

## Building and signing off

The sign-off tool of the project is `signoff`, installed on the machine. You also need OpenROAD,
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
and SBY with EQY.

```
make bench           # lock, design and the twelve bench runs
make place early     # layout to global placement, then early sign-off on it
make signoff         # both grades to GDS, their sign-offs and the own checks
signoff run signoff/mangrove_srch_leakage.toml --release
signoff run signoff/mangrove_srch_1200.toml --release
signoff run signoff/mangrove_srch.toml --only coverage,mutants
```

Every make target, the sign-off commands and the checks on bad inputs are in
[Running the flow and the checks](doc/running.rst). `signoff/pending` is empty.

## What is open

- The 1.2 GHz grade's hold margin is thin: +3.4 ps at FF on `west_data[9]` into the west input
  register, and +13.1 ps on the reset entry in shift. Its utilization is 57.6% against the
  floorplan check's upper bound of 59%.
- Sign-off's mutant draw on the 1.2 GHz grade's RTL leaves `bridge_ack` stuck at 1 in the patched
  bridge as a bench survivor. `make grade-bridge-proof` catches it.
- All 8,064 flops stay at LVT, 4,865 of them with more than 100 ps of setup slack. Another flavor
  moves the mean clock arrival that the port budgets count from, and `core_rst_n` has +0.2 ps against
  it (run leakage-1). The flops hold about 21 uW of the 54.7 uW at TT.
- The swap step times SS and FF in one session, so its port slacks differ from sign-off's by a
  picosecond or two. The endpoint tables judge the result in one-corner sessions.
- 51 of the 242 DRC windows, most of them over the sample banks, were reached by no draw.
- The IR drop leaves out the package and the SRAMs have only typical models, so drop, power and SRAM
  path figures are estimates. The peak figure leaves out glitches.
- The 14-bit coherent and 18-bit energy saturation cannot be reached by any input, as the
  specification derives, so their branches stay uncovered.
- Three mutants survive the regular draw (an unseen fabric reset, a stuck bit of the jump pilot counter,
  an inverted fill condition), and mutant 26 of seed 2 shows only with delays. The proofs start from
  reset, and the one of mutant 28 holds only at the specified clock ratio.
- The block has about 66,000 cells against the estimate of 50,000.
- The timing models are exact for a `BUFx2_ASAP7_75t_R` driver and a 5 fF load. Another driver on
  `fabric_clk` or `fabric_rst_n`, or another load, moves the result by a few picoseconds.
- Scan capture has no hold checks between the clocks, so a pattern must pulse one clock per capture
  cycle. The `scan_en` switch is covered only by the flow's repair.
- LVS does not see a supply pin left off its net. The grid check and the supply-netlist check do.
