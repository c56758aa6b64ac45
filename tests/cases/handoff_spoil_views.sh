#!/usr/bin/env bash
# Spoiled copy of the hand-off views

# Usage: handoff_spoil_views.sh KIND VIEWS COPY
# COPY is filled with links to the views in VIEWS, except the one that KIND spoils:
#   truncated-lef  the abstract cut off in the middle of its pin list, as an interrupted write leaves it
#   sdc-path       the functional SDC with the sourced clock-arrival file of the sign-off kit left in
#   corner-min     the func SS file without the minimum input delays of west_data, as a filter on the
#                  wrong side leaves it
set -euo pipefail

usage="usage: handoff_spoil_views.sh truncated-lef|sdc-path|corner-min VIEWS COPY"
kind=${1:?$usage}
views=$(cd "${2:?$usage}" && pwd)
copy=${3:?$usage}

rm -rf "$copy"
mkdir -p "$copy"
for view in "$views"/*; do
  ln -s "$view" "$copy/$(basename "$view")"
done

case $kind in
  truncated-lef)
    # Cut the abstract at half its size
    rm "$copy/mangrove_srch.lef"
    size=$(stat -c %s "$views/mangrove_srch.lef")
    head -c $((size / 2)) "$views/mangrove_srch.lef" >"$copy/mangrove_srch.lef"
    echo "handoff_spoil_views: mangrove_srch.lef cut from $size to $((size / 2)) bytes in $copy"
    ;;
  sdc-path)
    # Put a sourced file back into the functional constraints
    rm "$copy/mangrove_srch_func.sdc"
    { echo "source /opt/signoff/sdc.tcl"; cat "$views/mangrove_srch_func.sdc"; } >"$copy/mangrove_srch_func.sdc"
    echo "handoff_spoil_views: mangrove_srch_func.sdc sources a file in $copy"
    ;;
  corner-min)
    # Drop the minimum delays of west_data from the func SS constraints
    rm "$copy/mangrove_srch_func_ss.sdc"
    grep -v -e '-min .*west_data' "$views/mangrove_srch_func_ss.sdc" >"$copy/mangrove_srch_func_ss.sdc"
    echo "handoff_spoil_views: mangrove_srch_func_ss.sdc has no minimum delay on west_data in $copy"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
