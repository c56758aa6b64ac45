#!/usr/bin/env bash
# Scan shift simulation

# Usage: scripts/scan_shift.sh DATABASE [CHAIN_LISTING]
# SCAN_WORK names the build folder (build/own/scan_shift by default), SCAN_EDIT a Tcl file that
# damages the chains in memory before the netlist is written, SCAN_THREADS the build threads.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: scan_shift.sh DATABASE [CHAIN_LISTING]}
listing=${2:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_WORK:-$project/build/own/scan_shift}
threads=${SCAN_THREADS:-4}

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

for file in "$database" "$listing"; do
  [[ -r $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Write the netlist and the stage probes
echo "scan_shift: netlist from $database"
SCAN_ODB=$database SCAN_LIST=$listing SCAN_OUT=$work SCAN_EDIT=${SCAN_EDIT:-} \
  openroad -no_init -no_splash -exit "$project/scripts/scan_shift.tcl" >"$work/openroad.log" 2>&1 \
  || { grep '^scan_shift' "$work/openroad.log"; fail "OpenROAD stopped, see $work/openroad.log"; }
grep '^scan_shift' "$work/openroad.log"
[[ -s $work/netlist.v && -s $work/scan_chains.svh ]] || fail "OpenROAD wrote no netlist"

# Build cell models from the SS Liberty
"$project/scripts/cell_models.sh" "$work/netlist.v" SS "$work" || fail "no cell models"

# Compile with Verilator
echo "scan_shift: compiling with Verilator ($threads threads)"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift_sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  "$project/scripts/scan_shift.sv" "$work/netlist.v" "$work/cells.v" "$work/clock_gates.sv" \
  "$project/sim/fakeram_256x64.sv" "$project/sim/fakeram7_64x28.sv" \
  >"$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator stopped, see $work/verilator.log"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift
"$work/obj/scan_shift_sim" | tee "$work/sim.log" || fail "the simulation stopped, see $work/sim.log"
grep -qx 'SCAN SHIFT PASS' "$work/sim.log" || fail "see $work/sim.log"
echo "scan_shift: PASS in $((SECONDS - start)) s"
