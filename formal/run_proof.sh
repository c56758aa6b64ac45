#!/bin/bash
# Equivalence proof of a mutated RTL copy

set -u
proof=$1
patch_file=$(realpath "$2")
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
name=$proof-$(basename "$patch_file" .patch)
work=$out/$name

echo "proof $proof on $(basename "$patch_file"): preparing $work"
rm -rf "$work"
mkdir -p "$work/orig" "$work/mutant"

# Copy the RTL twice and mutate the second copy
for copy in orig mutant; do
  cp -r "$root/rtl" "$work/$copy/rtl"
  python3 -c 'import json, sys; print("\n".join(f[4:] for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" > "$work/$copy/rtl/files.f" || exit 2
done
if ! patch -s -d "$work/mutant" -p1 < "$patch_file"; then
  echo "proof $proof on $(basename "$patch_file"): ERROR, the patch does not apply"
  exit 2
fi
if diff -rq "$work/orig" "$work/mutant" > /dev/null; then
  echo "proof $proof on $(basename "$patch_file"): ERROR, the patch changes nothing"
  exit 2
fi

# Run PROOF.sby from this folder on both copies
cp "$root/formal/$proof.sby" "$root/formal"/*.v "$root/formal"/*.sv "$work/"
echo "proof $proof on $(basename "$patch_file"): running sby, log in $work/sby.log"
start=$(date +%s)
(cd "$work" && sby -f "$proof.sby" > sby.log 2>&1)
seconds=$(( $(date +%s) - start ))
status=$(cat "$work/$proof/status" 2>/dev/null | awk '{print $1}')

# Exit with 0 for a proof, 1 for a counterexample and 2 for anything else, a time-out included
case "$status" in
  PASS)
    echo "proof $proof on $(basename "$patch_file"): PROVED, outputs equal ($seconds s)"
    exit 0 ;;
  FAIL)
    echo "proof $proof on $(basename "$patch_file"): COUNTEREXAMPLE, an assertion fails ($seconds s)"
    grep -h "Assert failed\|trace" "$work/sby.log" | head -n 4
    exit 1 ;;
  *)
    echo "proof $proof on $(basename "$patch_file"): NOT PROVED, status '${status:-none}' ($seconds s)"
    tail -n 5 "$work/sby.log"
    exit 2 ;;
esac
