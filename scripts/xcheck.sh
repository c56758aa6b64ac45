#!/usr/bin/env bash
# Four-state check of the control outputs

# Usage: scripts/xcheck.sh [RTL_FOLDER]
# Compiles the RTL (rtl/ by default) with the simulation models of sim/ in Icarus and runs
# scripts/xcheck.sv once for each seed of XCHECK_SEEDS. XCHECK_WORK names the build folder.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$project/rtl}" && pwd)
work=${XCHECK_WORK:-$project/build/own/xcheck}
seeds=${XCHECK_SEEDS:-1 2}

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

[[ -r $rtl/srch_pkg.sv && -r $rtl/fngr_pkg.sv ]] || fail "no packages in $rtl"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Compile the packages first, then the rest
sources=("$rtl/srch_pkg.sv" "$rtl/fngr_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
sources+=("$project"/sim/*.sv "$project/scripts/xcheck.sv")
echo "xcheck: compiling ${#sources[@]} files from $rtl with Icarus"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "${sources[@]}" >"$work/iverilog.log" 2>&1 \
  || { grep -v sorry "$work/iverilog.log" | head -20; fail "Icarus stopped, see $work/iverilog.log"; }

# Run each seed
for seed in $seeds; do
  echo "xcheck: seed $seed"
  vvp -n "$work/xcheck.vvp" "+seed=$seed" | tee "$work/seed_$seed.log" || fail "the simulation stopped, see $work/seed_$seed.log"
  grep -qx 'XCHECK PASS' "$work/seed_$seed.log" || fail "seed $seed, see $work/seed_$seed.log"
done
echo "xcheck: PASS in $((SECONDS - start)) s"
