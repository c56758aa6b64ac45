#!/usr/bin/env bash
# Good and bad inputs of the report scripts and the CI runner

# Usage: tests/cases/report_scripts.sh [--with-layout]
# Each good input must pass and each bad one must fail with its own message. --with-layout also
# runs scripts/worst_paths.tcl on the routed database with a one-net SPEF (about 20 s).
set -uo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
cases=$project/tests/cases
work=${REPORT_CASES_WORK:-$project/build/tables/cases}
mkdir -p "$work"
failures=0

# Run one case and compare the exit status and the message
expect() {
  local name=$1 want=$2 message=$3
  shift 3
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status -eq 0 ]] || [[ $want == fail && $status -ne 0 ]] && grep -q -- "$message" "$work/$name.log"; then
    echo "report_scripts: $name: ${want}ed as expected ($(grep -m1 -- "$message" "$work/$name.log"))"
  else
    echo "report_scripts: $name: expected to $want with '$message', exit status $status, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

table="python3 $project/scripts/timing_table.py"
expect timing_good pass "func   SS      fabric_clk  *-10.0  *-10.0  *1 " $table "$cases/timing_table/good"
expect timing_missing_corner fail "FAIL: no .*shift/FF/sta.tsv" $table "$cases/timing_table/missing_corner"
expect timing_no_register_rows fail "func/TT/sta.tsv: no register rows" $table "$cases/timing_table/no_register_rows"
expect timing_bad_slack_line fail "shift/SS/sta.tsv:8: '0.21O000' is not a number" $table "$cases/timing_table/bad_slack_line"
expect timing_truncated fail "func/FF/sta.tsv: no clock, register, sink, sdc, end rows" $table "$cases/timing_table/truncated"

hits="python3 $project/scripts/revisit_hits.py"
expect revisit_good pass "PASS: all 24 minimum_revisit covers hit" $hits "$cases/revisit_hits/good.dat"
expect revisit_zero_entry fail "FAIL: never hit: entries 13" $hits "$cases/revisit_hits/zero_entry.dat"
expect revisit_missing_entry fail "FAIL: no cover for entries 23" $hits "$cases/revisit_hits/missing_entry.dat"
expect revisit_lines_only fail "FAIL: the coverage data holds no cover statements" $hits "$cases/revisit_hits/lines_only.dat"
expect revisit_garbled fail "garbled.dat:9: cannot parse" $hits "$cases/revisit_hits/garbled.dat"

python=${PYTHON_EXE:-python3}
"$python" "$cases/drc_windows/make_runs.py" "$work/drc_windows"
windows="$python $project/scripts/drc_windows.py"
expect drc_windows_good pass "2 of 6 windows drawn" $windows "$work/drc_windows/good"
expect drc_windows_no_report fail "FAIL: .*no_report/report.json is missing" $windows "$work/drc_windows/no_report"
expect drc_windows_no_figure fail "FAIL: .*the drc check has no drc_violations figure" $windows "$work/drc_windows/no_figure"
expect drc_windows_long_shapes fail "FAIL: .*its place is not clear" $windows "$work/drc_windows/long_shapes"
expect drc_windows_failed fail "FAIL: the drc check did not pass in failed" $windows "$work/drc_windows/good" "$work/drc_windows/failed"

models="$project/scripts/cell_models.sh"
expect cell_models_unknown fail "FAIL: no model for BUFx99_ASAP7_75t_L" $models "$cases/cell_models/unknown_master.v" TT \
  "$work/cell_models_unknown"

expect ci_one_failing fail "ci: 3 passed, 1 failed" env CI_MAKEFILE="$cases/ci_one_failing.mk" "$project/.ci/run"

if [[ ${1:-} == --with-layout ]]; then
  expect worst_paths_one_net fail "FAIL: .*worst_paths_one_net.spef leaves [0-9]* drivers without parasitics" \
    env WORST_SPEF="$cases/worst_paths_one_net.spef" WORST_RST="$work/worst_paths_one_net.rst" \
    openroad -no_init -no_splash -threads 2 -exit "$project/scripts/worst_paths.tcl"
fi

if [[ $failures -gt 0 ]]; then
  echo "report_scripts: FAIL: $failures cases did not behave as expected"
  exit 1
fi
echo "report_scripts: PASS"
