#!/usr/bin/env bash
# Bad inputs of the worst path excerpt

# Every case must fail with its own message. The cases time the base layout of the last full
# sign-off, a 1.125 GHz layout, with the core period of that grade. Three of them open timing
# sessions and take about three minutes together.
set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cases=$project/tests/cases
work=${WORST_CASES_WORK:-$project/build/worst_paths/cases}
mkdir -p "$work"
failures=0

# Run one case and look for each expected message
expect_failure() {
  local name=$1 messages=$2
  shift 2
  echo "worst_paths_cases: $name started"
  rm -f "$work/$name.txt"
  env WORST_TABLE="$work/$name.txt" WORST_WORK="$work/$name" MANGROVE_CORE_PERIOD=888 "$@" \
    tclsh "$project/scripts/worst_paths.tcl" >"$work/$name.log" 2>&1
  local status=$?
  local missing=""
  while IFS= read -r message; do
    grep -q -- "$message" "$work/$name.log" || missing=$message
  done <<<"$messages"
  if [[ $status -ne 0 && -z $missing && ! -e $work/$name.txt ]]; then
    echo "worst_paths_cases: $name: failed as expected ($(grep -m1 -- 'FAIL' "$work/$name.log"))"
  else
    echo "worst_paths_cases: $name: expected to fail with '${missing:-$messages}', exit status $status, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

expect_failure missing_ff_spef "^worst_paths: FAIL: cannot read .*/missing_ff_spef/FF.spef" \
  WORST_FF_SPEF="$work/missing_ff_spef/FF.spef"
expect_failure unparsed_count "^worst_paths: FAIL: WORST_COUNT is ten, not a whole number of paths" \
  WORST_COUNT=ten
expect_failure unparsed_period "^worst_paths: FAIL: MANGROVE_CORE_PERIOD is 888ps, not a period in ps" \
  MANGROVE_CORE_PERIOD=888ps
expect_failure one_net "^worst_paths: FAIL: .*worst_paths_one_net.spef leaves [0-9]* drivers without parasitics
^worst_paths: FAIL: the setup session at SS failed" \
  WORST_SPEF="$cases/worst_paths_one_net.spef"
expect_failure ff_one_net "^worst_paths: wrote 10 rows to .*/setup_SS.tsv
^worst_paths: FAIL: .*worst_paths_one_net.spef leaves [0-9]* drivers without parasitics
^worst_paths: FAIL: the hold session at FF failed" \
  WORST_FF_SPEF="$cases/worst_paths_one_net.spef"
expect_failure too_many_paths "^worst_paths: FAIL: found [0-9]* setup endpoints at SS, fewer than the 100000 asked for" \
  WORST_COUNT=100000

if [[ $failures -gt 0 ]]; then
  echo "worst_paths_cases: FAIL: $failures cases did not fail as expected"
  exit 1
fi
echo "worst_paths_cases: PASS, every case failed with its own message"
