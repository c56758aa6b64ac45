#!/usr/bin/env bash
# Register map bench

# Usage: scripts/map_bench.sh [RTL_FOLDER]
# Builds the RTL of design.json, taken from RTL_FOLDER (rtl/ by default), with the macro models of sim/,
# the bench's AHB master and scripts/map_bench.sv in Verilator, as sign-off builds its bench, and runs
# it once with +test=map and +period_ns=MAP_PERIOD_NS (0.888 by default). MAP_WORK names the build
# folder, MAP_THREADS the build threads and MAP_TIMEOUT the seconds allowed for the run. The run passes
# when it ends with status 0 and its last line is BENCH PASS, with no BENCH FAIL and no error of
# Verilator.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$project/rtl}")
work=$(realpath -m "${MAP_WORK:-$project/build/own/map_bench}")
period=${MAP_PERIOD_NS:-0.888}
threads=${MAP_THREADS:-4}
timeout=${MAP_TIMEOUT:-60}
number='^[0-9]+([.][0-9]+)?$'

fail() {
  echo "map_bench: FAIL: $*"
  exit 1
}

# Check the settings
[[ $period =~ $number ]] && awk -v p="$period" 'BEGIN { exit !(p > 0) }' \
  || fail "core period '$period' is not a positive number of ns"
[[ $timeout =~ $number ]] || fail "run timeout '$timeout' is not a number of seconds"
[[ $threads =~ ^[1-8]$ ]] || fail "build threads '$threads' must be 1 to 8"
[[ -d $rtl ]] || fail "no RTL folder $rtl"
command -v verilator >/dev/null || fail "no verilator on the path"

# Gather the sources: macro models, the RTL files of the design description from the RTL folder, bench
entries=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("rtl/"):
        sys.exit("design file %s is not under rtl/" % name)
    print(name[4:])
' "$project/design.json") || fail "cannot read the file list of $project/design.json"
mapfile -t names <<<"$entries"
[[ ${#names[@]} -gt 0 && -n ${names[0]} ]] || fail "the file list of $project/design.json is empty"
sources=("$project"/sim/*.sv "${names[@]/#/$rtl/}" "$project/tb/mgv_ahb_master.sv" "$project/scripts/map_bench.sv")
for file in "${sources[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
done

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
echo "map_bench: RTL from $rtl, core period $period ns"

# Build the bench
echo "map_bench: compiling ${#sources[@]} files with Verilator ($threads threads)"
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module mangrove_srch_map_tb -Mdir "$work/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "-I$rtl" "${sources[@]}" \
  >"$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator stopped, see $work/verilator.log"; }
[[ -x $work/obj/bench ]] || fail "Verilator made no bench in $work/obj"

# Run it and judge its log
# Verilator's own notes after $finish begin with "- ", so the last line of the bench is the last line
# without that prefix.
log=$work/map.log
status=0
(cd "$project" && timeout "$timeout" "$work/obj/bench" +verilator+seed+1 +test=map "+period_ns=$period") \
  >"$log" 2>&1 || status=$?
grep -v '^- ' "$log" | head -40
last=$(grep -v '^- ' "$log" | tail -1 || true)
if [[ $status -eq 124 ]]; then
  fail "the run timed out after $timeout s, see $log"
elif grep -q '%Error\|%Fatal\|Assertion failed' "$log"; then
  fail "$(grep -m1 '%Error\|%Fatal\|Assertion failed' "$log"), see $log"
elif [[ $status -ne 0 ]]; then
  fail "the run stopped with status $status, see $log"
elif grep -q 'BENCH FAIL' "$log"; then
  fail "$(grep -m1 'BENCH FAIL' "$log"), see $log"
elif [[ $last != 'BENCH PASS' ]]; then
  fail "the last line is not BENCH PASS: $last"
fi
echo "map_bench: PASS in $((SECONDS - start)) s"
