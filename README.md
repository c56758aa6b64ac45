# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Four fingers demodulate the live samples and send 6-bit
soft symbols and quick-paging indicator decisions to the Viterbi decoder east of the block. The host
reaches it over a 32-bit AHB-Lite slave. It is one flat block, `mangrove_srch`, in ASAP7 with six SRAM
macros, in two grades: 1.125 GHz and 1.2 GHz.

![Floorplan of run release-1.5b: placed cells colored by unit, the four sample banks along the north edge from the west corner, the two result banks at the east edge, and the pins by group](doc/layout.png)

The picture is drawn by `scripts/render_layout.py --floorplan` from the placed database of the
1.125 GHz grade in run release-1.5b.

## Targets and results

Release 1.5 holds two grades of the block in the outline and with the pins of release 1.4. Its
record is run release-1.5b, one `make signoff` on a clean checkout of commit 60a7a94 with `build/`
empty, which ended with status 0; see `runs/release-1.5b.rst`.

- The 1.125 GHz grade is a new layout of the RTL with the status fix: the base layout and its
  leakage recovery, both SIGNOFF PASS. Its reset synchronizer is clocked from an early branch of the
  tree, as in the 1.2 GHz grade.
- The 1.2 GHz grade (core_clk at 833 ps) is signed off: SIGNOFF PASS in `make signoff` and with
  `--release` on the same build. Its pins, pin order, ports and outline equal the 1.125 GHz layout's
  (sign-off's frozen check). It is synthesized with the accumulate stages, the fingers and the
  combiner kept as modules.

Figures are at SS with extracted parasitics unless a corner is named, all from run release-1.5b. The
1.125 GHz figures are those of the leakage recovery, the layout that is handed off.

| Target | Specification | 1.125 GHz | 1.2 GHz |
|---|---|---|---|
| Setup | the period at SS, 27 ps uncertainty, 5% OCV | +10.6 ps func, +334.5 ps shift (888 ps) | +23.7 ps func, +429.1 ps shift (833 ps) |
| Hold | 8 ps uncertainty, SS and FF | +11.3 ps FF | +3.3 ps FF, +13.3 ps SS |
| Reset entry (`core_rst_n`) | func setup at SS, shift hold at FF | +69.9 ps, +11.3 ps | +42.1 ps, +6.5 ps |
| Scan at 100 MHz | shift and capture timed | capture setup +334.5 ps, hold +11.3 ps FF; eight chains shift | capture setup +429.1 ps, hold +3.3 ps FF; eight chains shift |
| Port delays | west 355 ps, east 400 ps, AHB 1.25 ns | met | met |
| Throughput, latency | 64 hypotheses a cycle, at most 10 cycles | 64.000, 8 cycles | 64.000, 8 cycles at 0.833 and 0.820 ns |
| Outline, pins | 2:1, at most 22,100 um2; the 1.2 GHz grade in the 1.125 GHz grade's place | 210.06 x 105.03 um, release 1.3's pins | equal outline, ports, pins and pin order |
| Static IR drop | within 2% per rail | 0.68% VDD, 0.49% VSS at TT; 0.54% VDD, 0.69% VSS at peak (estimates) | 0.71% VDD, 0.75% VSS at TT; 0.58% VDD, 0.76% VSS at peak (estimates) |
| SLVT share | at most 35% of cells | 2.5% of 67,717 | 10.5% of 71,986 |
| Register file | port setup slack | ports +398.6 ps worst; read row select +84.3 ps | ports +450.4 ps worst; read row select +209.9 ps |
| DRC, LVS | clean | pass; 194 of 242 windows drawn | pass; 196 of 242 windows drawn |
| Power | reported, workload at TT | 39.0 mW | 42.6 mW |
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

- The 1.2 GHz grade's hold margin is thin: +3.3 ps at FF on `west_data[13]` into the west input
  register, and +6.5 ps on the reset entry in shift. Its utilization is 57.6% against the
  floorplan check's upper bound of 59%. The flow repairs hold with a 15 ps margin; the likely cause
  of the loss, not measured on these paths, is that the flow times both corners in one session on
  estimated wires and sign-off one corner at a time on extracted wires.
- The leakage recovery took the read row select of register-file bank 3 to +84.3 ps (+221.5 ps
  before it), above the swap policy's floor of 10 ps.
- Sign-off's mutant draw on the 1.2 GHz grade's RTL leaves `bridge_ack` stuck at 1 in the patched
  bridge as a bench survivor. `make grade-bridge-proof` catches it.
- All 8,063 flops stay at LVT, 4,619 of them with at least 100 ps of setup slack. Another flavor
  moves the mean clock arrival that the port budgets count from (run leakage-1, on release 1.2's
  layout). The standard cells leak 56.7 uW at TT after the recovery.
- The swap step times SS and FF in one session, so its port slacks differ from sign-off's by a
  picosecond or two. The endpoint tables judge the result in one-corner sessions.
- Sign-off's DRC draw and twelve further draws reached 194 of the 242 windows of the 1.125 GHz
  layout and 196 of the 1.2 GHz grade's (run release-1.5b). The rest, mostly over the sample banks,
  went undrawn.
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
