#!/usr/bin/env bash
# Cell models of a routed netlist

# Usage: scripts/cell_models.sh NETLIST CORNER WORK
# Writes WORK/cells.v from the Liberty of the three flavors at CORNER (SS or TT), WORK/clock_gates.sv
# for the clock gates, and WORK/masters.txt, and fails where a master of NETLIST has no model. The
# SRAM macros take the project's own models from sim/.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: cell_models.sh NETLIST CORNER WORK"
netlist=${1:?$usage}
corner=${2:?$usage}
work=${3:?$usage}
libraries=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "cell_models: FAIL: $*"
  exit 1
}

[[ -r $netlist ]] || fail "cannot read $netlist"
mkdir -p "$work"

# Build cell models from the Liberty of the three flavors
echo "cell_models: cell models from the $corner Liberty"
commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavor in LVT SLVT RVT; do
    found=0
    for file in "$libraries"/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*; do
      [[ $file == *250407* || ! -r $file ]] && continue
      commands+="read_liberty -ignore_miss_func $file; "
      found=1
    done
    [[ $found == 1 ]] || fail "no $group $flavor $corner Liberty in $libraries"
  done
done
yosys -q -l "$work/yosys.log" -p "${commands} write_verilog -noattr $work/cells.v" >/dev/null \
  || fail "Yosys stopped, see $work/yosys.log"

# Write the clock gates, which read_liberty leaves out
# The latch is open while CLK is low and passes ENA or SE, and GCLK is CLK gated by it.
awk '/^ [A-Za-z]/ && $1 !~ /^(input|output|inout|wire|assign)$/ {print $1}' "$netlist" | sort -u >"$work/masters.txt"
for master in $(grep '^ICG' "$work/masters.txt"); do
  cat <<VERILOG
module $master (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

VERILOG
done >"$work/clock_gates.sv"

# Check that every cell of the netlist has a model
while read -r master; do
  if ! grep -q "^module ${master}(" "$work/cells.v" && ! grep -q "^module ${master} (" "$work/clock_gates.sv" \
    && [[ ! -r $project/sim/$master.sv ]]; then
    echo "$master"
  fi
done <"$work/masters.txt" >"$work/unmodelled.txt"
if [[ -s $work/unmodelled.txt ]]; then
  fail "no model for $(tr '\n' ' ' <"$work/unmodelled.txt")"
fi
echo "cell_models: $(wc -l <"$work/masters.txt") masters, each with a model"
