#!/usr/bin/env bash
# Good and bad inputs of the report scripts and the CI runner

# Usage: tests/cases/report_scripts.sh
# Each good input must pass and each bad one must fail with its own message. The worst path
# excerpt has its own cases (make worst-paths-failing).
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
good_clocks="$cases/timing_table/good/endpoint_clocks_func.tsv $cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_good pass "func   SS      fabric_clk  *-10.0  *-10.0  *1 " $table "$cases/timing_table/good" --clocks $good_clocks
expect timing_good_gate_macro pass "func   SS      core_clk  *+50.0 .* 5/5$" $table "$cases/timing_table/good" --clocks $good_clocks
expect timing_missing_corner fail "FAIL: no .*shift/FF/sta.tsv" $table "$cases/timing_table/missing_corner" --clocks $good_clocks
expect timing_no_register_rows fail "func/TT/sta.tsv: no register rows" $table "$cases/timing_table/no_register_rows" --clocks $good_clocks
expect timing_bad_slack_line fail "shift/SS/sta.tsv:8: '0.21O000' is not a number" $table "$cases/timing_table/bad_slack_line" --clocks $good_clocks
expect timing_truncated fail "func/FF/sta.tsv: no clock, register, sink, sdc, end rows" $table "$cases/timing_table/truncated" --clocks $good_clocks
expect timing_clocks_missing fail "FAIL: no .*/clocks_missing/endpoint_clocks_shift.tsv" $table "$cases/timing_table/good" \
  --clocks "$cases/timing_table/good/endpoint_clocks_func.tsv" "$cases/timing_table/clocks_missing/endpoint_clocks_shift.tsv"
expect timing_clocks_one_mode fail "FAIL: no clock query of mode shift" $table "$cases/timing_table/good" \
  --clocks "$cases/timing_table/good/endpoint_clocks_func.tsv"
expect timing_clocks_unclocked_gate fail "no clock reaches u_core.u_gate.u_icg/CLK, the clock pin of endpoint u_core.u_gate.u_icg/ENA" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_unclocked_gate/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_missing_macro fail "no row for u_core.u_mem.u_macro, the cell of endpoint u_core.u_mem.u_macro/we_in" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_missing_macro/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_no_clock_pin fail "no clock pin on u_core.u_mem.u_macro, the cell of endpoint u_core.u_mem.u_macro/we_in" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_no_clock_pin/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_two_clocks fail "core_clk and fabric_clk reach the clock pins of u_core.u_mem.u_macro" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_two_clocks/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_disagree fail 'endpoint u_core.b_q$_DFF_P_/D: the sign-off data give core_clk, the clock query fabric_clk' \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_disagree/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_other_period fail "core_clk has a period of 833.0 ps, in .*func/SS/sta.tsv 888.0 ps" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_other_period/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_clocks_unparsed fail "clocks_unparsed/endpoint_clocks_shift.tsv:9: cannot parse" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/good/endpoint_clocks_func.tsv" \
  "$cases/timing_table/clocks_unparsed/endpoint_clocks_shift.tsv"
expect timing_clocks_truncated fail "clocks_truncated/endpoint_clocks_func.tsv: no end rows" \
  $table "$cases/timing_table/good" --clocks "$cases/timing_table/clocks_truncated/endpoint_clocks_func.tsv" \
  "$cases/timing_table/good/endpoint_clocks_shift.tsv"
expect timing_page_without_end fail "page.rst: no generated part" $table "$cases/timing_table/good" --clocks $good_clocks \
  --update "$cases/timing_table/page_without_end/page.rst"

clocks="openroad -no_init -no_splash -threads 1 -exit $project/scripts/endpoint_clocks.tcl"
expect endpoint_clocks_no_period fail "endpoint_clocks: FAIL: MANGROVE_CORE_PERIOD is not set" \
  env -u MANGROVE_CORE_PERIOD CLOCKS_MODE=func CLOCKS_CORNER=SS CLOCKS_TABLE="$work/endpoint_clocks_no_period.tsv" $clocks
expect endpoint_clocks_missing_database fail "endpoint_clocks: FAIL: cannot read .*/missing.odb" \
  env MANGROVE_CORE_PERIOD=888 CLOCKS_MODE=func CLOCKS_CORNER=SS CLOCKS_TABLE="$work/endpoint_clocks_missing_database.tsv" \
  CLOCKS_ODB="$work/missing.odb" $clocks

classes="python3 $project/scripts/failing_classes.py --title case --out $work/failing_classes.txt"
expect classes_good pass "fingers -> combiner .* 1 .*-20.1" $classes "$cases/failing_classes/good.tsv"
expect classes_bad_slack fail "bad_slack.tsv:3: slack '-2O.1' is not a number" $classes "$cases/failing_classes/bad_slack.tsv"
expect classes_no_path fail "no_path.json: no path to u_fingers" $classes "$cases/failing_classes/no_path.tsv"
expect classes_no_json fail "missing.json: cannot read the paths" $classes "$cases/failing_classes/missing.tsv"
class_session="openroad -no_init -no_splash -threads 1 -exit $project/scripts/failing_classes.tcl"
expect classes_no_database fail "failing_classes: FAIL: cannot read .*/missing.odb" \
  env CLASS_ODB="$work/missing.odb" CLASS_CORNER=SS CLASS_MODE=func CLASS_CHECK=setup CLASS_TSV="$work/classes.tsv" $class_session
expect classes_bad_corner fail "failing_classes: FAIL: CLASS_CORNER is TT, not SS or FF" \
  env CLASS_ODB="$cases/failing_classes/good.tsv" CLASS_CORNER=TT CLASS_MODE=func CLASS_CHECK=setup CLASS_TSV="$work/classes.tsv" $class_session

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

if [[ $failures -gt 0 ]]; then
  echo "report_scripts: FAIL: $failures cases did not behave as expected"
  exit 1
fi
echo "report_scripts: PASS"
