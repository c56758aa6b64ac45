# Mangrove-SRCH

Mangrove-SRCH is the cdma2000 1x idle-slot searcher and quick-paging demodulator of a handset modem.
It captures 4,096 chips of a paging slot into four SRAM banks, correlates them against the short PN
of up to 32 neighbor pilots at 64 chip-hypotheses per cycle, and keeps the two strongest positions of
each pilot in two ping-ponged result SRAMs. Four fingers demodulate the live samples and send 6-bit
soft symbols and quick-paging indicator decisions to the Viterbi decoder east of the block. The host
reaches it over a 32-bit AHB-Lite slave. It is one flat block, `mangrove_srch`, in ASAP7 at
1.125 GHz with six SRAM macros.

![Floorplan of run release-1.2: placed cells colored by unit, the four sample banks along the north edge from the west corner, the two result banks at the east edge, and the pins by group](doc/layout.png)

The picture is drawn by `scripts/render_layout.py --floorplan` from the placed database of run
release-1.2, whose placement release 1.3 keeps cell for cell.

## Targets and results

Release 1.3 is signed off. It is release 1.2's routed layout with 48,633 standard cells swapped to a
threshold flavor of lower leakage. Run release-1.3 is `make signoff` on a clean checkout of 5b496a8,
and run release-1.3b is the same command on 00d7202, which rebuilt that layout byte for byte in its
DEF. Figures are at SS with extracted parasitics unless a corner is named. The
[release notes](doc/releases.rst) hold the full table and the earlier releases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | 0.888 ns at SS, 27 ps uncertainty, 5% OCV | +0.2 ps func (`core_rst_n`), +294.5 ps shift | release-1.3 |
| Hold | 8 ps uncertainty, SS and FF | +10.7 ps FF, +27.1 ps SS | release-1.3 |
| Scan at 100 MHz | shift and capture timed | capture setup +294.5 ps, hold +10.7 ps FF; all eight chains shift in order | release-1.3 |
| Port delays | west 355 ps, east 400 ps, AHB 1.25 ns | met | release-1.3 |
| Throughput, latency | 64 hypotheses a cycle, at most 10 cycles | 64.000, 8 cycles | release-1.3 |
| Outline | 2:1, at most 22,100 um2, 53% utilization | 210.06 x 105.03 um (22,063 um2), 53.1% placed, 57.6% routed | release-1.3 |
| Static IR drop | within 2% per rail | 0.68% VDD, 0.55% VSS at TT (estimate); 0.54%, 0.63% at peak | release-1.3 |
| Leakage | 50% below release 1.2 at TT and SS | -54.6% TT (54.7 uW), -52.6% SS; slack policy met on 149,027 endpoints | release-1.3 |
| SLVT share | at most 35% of cells | 2.3% of 67,267 | release-1.3 |
| Register file | port setup slack | +13.8 ps worst | release-1.3 |
| DRC, LVS | clean | 0 markers beyond a stock block in 191 of 242 windows; LVS and equivalence pass | release-1.3 |
| Power | reported | 38.8 mW on the workload at TT | release-1.3 |
| Coverage, mutants | reported | 99.5% lines, 98.1% branches; 96.7% and 90% caught | release-1.3 |
| Hand-off models | at most 5 ps optimistic, 30 ps pessimistic | every view read back within bounds | release-1.3 |
| Sign-off | SIGNOFF PASS and `--release` PASS | both layouts, `make signoff` exit status 0 | release-1.3b |

## Building and signing off

The sign-off tool of the project is `signoff`, installed on the machine. You also need OpenROAD,
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
and SBY with EQY.

```
make bench           # lock, design and the twelve bench runs
make place early     # layout to global placement, then early sign-off on it
make signoff         # layout to GDS, sign-off of both layouts, own checks
signoff run signoff/mangrove_srch_leakage.toml --release
signoff run signoff/mangrove_srch.toml --only coverage,mutants
```

Every make target, the sign-off commands and the checks on bad inputs are in
[Running the flow and the checks](doc/running.rst). `signoff/pending` is empty.

## What is open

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
