#!/usr/bin/env bash
# RTL copy with one reset removed, for the four-state check

# Usage: tests/cases/xcheck_drop_reset.sh FOLDER
# Copies rtl/ to FOLDER and removes the reset of the interrupt status in bus_fabric_status.sv.
# The status then stays unknown after reset, and ahb_irq with it once IRQ_ENABLE is written.
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:?usage: xcheck_drop_reset.sh FOLDER}

rm -rf "$folder"
mkdir -p "$folder"
cp "$project"/rtl/*.sv "$folder"/
file=$folder/bus_fabric_status.sv

# Remove the one reset line
before=$(wc -l <"$file")
sed -i "/^ *irq_status <= '0;$/d" "$file"
after=$(wc -l <"$file")
if [[ $((before - after)) -ne 1 ]]; then
  echo "xcheck_drop_reset: expected to remove exactly one line from $file, removed $((before - after))"
  exit 1
fi
echo "xcheck_drop_reset: $file has no reset of irq_status"
