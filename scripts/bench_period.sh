#!/usr/bin/env bash
# Locked bench at another core period

# Usage: scripts/bench_period.sh PERIOD_NS
# Builds the RTL of the design description with its bench in Verilator and runs every bench entry
# from the project's root with +period_ns=PERIOD_NS added last. BENCH_DESIGN names the design
# description, BENCH_SOURCE the folder that holds the design's files (the project's root by default),
# BENCH_WORK the build folder, BENCH_OBJ the Verilator folder (kept between calls when
# it lies outside BENCH_WORK), BENCH_THREADS the build threads, BENCH_TIMEOUT the seconds allowed for
# each run, BENCH_HYPOTHESES the least chip_hypotheses_per_cycle of the workload and BENCH_LATENCY the
# symbol_latency_cycles that the worst run must give.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
period=${1:?usage: bench_period.sh PERIOD_NS}
design=$(realpath -m "${BENCH_DESIGN:-$project/design.json}")
source=$(realpath -m "${BENCH_SOURCE:-$project}")
work=$(realpath -m "${BENCH_WORK:-$project/build/bench_period}")
obj=$(realpath -m "${BENCH_OBJ:-$work/obj}")
threads=${BENCH_THREADS:-4}
timeout=${BENCH_TIMEOUT:-120}
hypotheses_least=${BENCH_HYPOTHESES:-63.9}
latency_limit=${BENCH_LATENCY:-8}
number='^[0-9]+([.][0-9]+)?$'

fail() {
  echo "bench_period: FAIL: $*"
  exit 1
}

# Check the settings
[[ $period =~ $number ]] && awk -v p="$period" 'BEGIN { exit !(p > 0) }' \
  || fail "core period '$period' is not a positive number of ns"
[[ $timeout =~ $number ]] || fail "run timeout '$timeout' is not a number of seconds"
[[ $hypotheses_least =~ $number ]] || fail "least hypotheses per cycle '$hypotheses_least' is not a number"
[[ $latency_limit =~ ^[0-9]+$ ]] || fail "latency limit '$latency_limit' is not a whole number of cycles"
[[ $threads =~ ^[1-4]$ ]] || fail "build threads '$threads' must be 1 to 4"
[[ -r $design ]] || fail "cannot read $design"
command -v verilator >/dev/null || fail "no verilator on the path"

# Read one entry of the design description, a list item per line
design_entry() {
  python3 -c '
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[key]
for item in value if isinstance(value, list) else [value]:
    print(item)
' "$design" "$1"
}

entries=$(design_entry files) || fail "no files in $design"
mapfile -t rtl <<<"$entries"
entries=$(design_entry bench.files) || fail "no bench files in $design"
mapfile -t bench <<<"$entries"
entries=$(design_entry bench.plusargs) || fail "no bench runs in $design"
mapfile -t runs <<<"$entries"
entries=$(design_entry macros) || fail "no macros in $design"
mapfile -t macros <<<"$entries"
bench_top=$(design_entry bench.top) || fail "no bench top in $design"
timescale=$(design_entry bench.timescale) || fail "no bench timescale in $design"
[[ ${#rtl[@]} -gt 0 && -n ${rtl[0]} ]] || fail "the file list of $design is empty"
[[ ${#runs[@]} -gt 0 && -n ${runs[0]} ]] || fail "the bench runs of $design are empty"

# Gather the sources: cell and macro models, RTL, bench
for macro in "${macros[@]}"; do
  [[ -r $project/sim/$macro.sv ]] || fail "no simulation model of macro $macro in sim"
done
sources=("$project"/sim/*.sv "${rtl[@]/#/$source/}" "${bench[@]/#/$project/}")
for file in "${sources[@]}"; do
  [[ -r $file ]] || fail "cannot read $file"
done
includes=()
for folder in $(printf '%s\n' "${sources[@]%/*}" | sort -u); do
  includes+=("-I$folder")
done
entries=$(design_entry inc) || fail "no include folders in $design"
for folder in $entries; do
  includes+=("-I$source/$folder")
done
entries=$(design_entry bench.inc) || fail "no bench include folders in $design"
for folder in $entries; do
  includes+=("-I$project/$folder")
done

rm -rf "$work"
mkdir -p "$work/runs" "$obj"
summary=$work/summary.txt
start=$SECONDS
echo "bench_period: core period $period ns, design $design" | tee "$summary"

# Build the bench as sign-off builds it
echo "bench_period: compiling ${#sources[@]} files with Verilator ($threads threads)"
verilator --binary --timing --timescale "$timescale" -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$bench_top" -Mdir "$obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${includes[@]}" "${sources[@]}" \
  >"$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator stopped, see $work/verilator.log"; }
[[ -x $obj/bench ]] || fail "Verilator made no bench in $obj"
echo "bench_period: compiled in $((SECONDS - start)) s" | tee -a "$summary"

# Note a failure without stopping
failures=0
flag() {
  echo "bench_period: FAIL: $*" | tee -a "$summary"
  failures=$((failures + 1))
}

# Run each entry and judge its log
# Verilator's own notes after $finish begin with "- ", so the last line of the bench is the last
# line without that prefix.
workload_log=
for index in "${!runs[@]}"; do
  read -ra arguments <<<"${runs[index]}"
  name=$(printf '%02d_%s' "$((index + 1))" "$(tr -c 'A-Za-z0-9=._\n-' _ <<<"${runs[index]#+}")")
  log=$work/runs/$name.log
  [[ " ${arguments[*]} " == *" +test=workload "* ]] && workload_log=$log
  from=$EPOCHREALTIME
  status=0
  (cd "$project" && timeout "$timeout" "$obj/bench" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period") \
    >"$log" 2>&1 || status=$?
  seconds=$(awk -v a="$from" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  reason=
  if [[ $status -eq 124 ]]; then
    reason="timed out after $timeout s"
  elif grep -q '%Error\|%Fatal\|Assertion failed' "$log"; then
    reason=$(grep -m1 '%Error\|%Fatal\|Assertion failed' "$log")
  elif [[ $status -ne 0 ]]; then
    reason="stopped with status $status"
  elif grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m1 'BENCH FAIL' "$log")
  elif [[ $last != 'BENCH PASS' ]]; then
    reason="the last line is not BENCH PASS: $last"
  fi
  if [[ -z $reason ]]; then
    echo "bench_period: run ${runs[index]} PASS in $seconds s" | tee -a "$summary"
  else
    flag "run ${runs[index]} in $seconds s: $reason, see $log"
  fi
done

# Take the figures
# The hypotheses come from the workload alone and the latency is the worst of every run that gives it.
if [[ -z $workload_log ]]; then
  flag "no +test=workload run in $design"
else
  hypotheses=$(awk '$1 == "FIGURE" && $2 == "chip_hypotheses_per_cycle" { print $3 }' "$workload_log")
  if ! [[ $hypotheses =~ $number ]]; then
    flag "no single chip_hypotheses_per_cycle figure in $workload_log"
  elif awk -v h="$hypotheses" -v l="$hypotheses_least" 'BEGIN { exit !(h >= l) }'; then
    echo "bench_period: FIGURE chip_hypotheses_per_cycle $hypotheses, at least $hypotheses_least" | tee -a "$summary"
  else
    flag "FIGURE chip_hypotheses_per_cycle $hypotheses, below $hypotheses_least"
  fi
fi

latencies=$(cat "$work"/runs/*.log | awk '$1 == "FIGURE" && $2 == "symbol_latency_cycles" { print $3 }')
if [[ -z $latencies ]] || grep -qv '^-\?[0-9]\+$' <<<"$latencies"; then
  flag "no symbol_latency_cycles figure, or one that is not a whole number, in $work/runs"
else
  latency=$(sort -n <<<"$latencies" | tail -1)
  count=$(wc -l <<<"$latencies")
  if [[ $latency -eq $latency_limit ]]; then
    echo "bench_period: FIGURE symbol_latency_cycles $latency, worst of $count, exactly $latency_limit" | tee -a "$summary"
  else
    flag "FIGURE symbol_latency_cycles $latency, worst of $count, not $latency_limit"
  fi
fi

# Give the verdict
if [[ $failures -ne 0 ]]; then
  echo "bench_period: FAIL at $period ns in $((SECONDS - start)) s: $failures failed" | tee -a "$summary"
  exit 1
fi
echo "bench_period: PASS at $period ns, ${#runs[@]} runs in $((SECONDS - start)) s" | tee -a "$summary"
