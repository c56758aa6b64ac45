#!/usr/bin/env bash
# Spoiled copy of the hand-off views

# Usage: handoff_spoil_views.sh KIND VIEWS COPY
# COPY is filled with links to the views in VIEWS, except the one that KIND spoils:
#   truncated-lef  the abstract cut off in the middle of its pin list, as an interrupted write leaves it
#   sdc-path       the func SS SDC with the sourced clock-arrival file of the sign-off kit left in
#   corner-min     the func SS model SDC without the minimum input delays of west_data, as a filter on
#                  the wrong side leaves it
#   model-hold     the func SS models with every hold arc 20 ps shorter, as a writer that drops the
#                  derates on the clock tree would leave them
#   port-delay     the func FF model SDC with the maximum input delay of west_valid 2 ps smaller, as a
#                  reference register off the mean would leave it
set -euo pipefail

usage="usage: handoff_spoil_views.sh truncated-lef|sdc-path|corner-min|model-hold|port-delay VIEWS COPY"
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
    rm "$copy/mangrove_srch_func_ss.sdc"
    { echo "source /opt/signoff/sdc.tcl"; cat "$views/mangrove_srch_func_ss.sdc"; } >"$copy/mangrove_srch_func_ss.sdc"
    echo "handoff_spoil_views: mangrove_srch_func_ss.sdc sources a file in $copy"
    ;;
  corner-min)
    # Drop the minimum delays of west_data from the func SS constraints
    rm "$copy/mangrove_srch_func_ss_model.sdc"
    grep -v -e '-min .*west_data' "$views/mangrove_srch_func_ss_model.sdc" >"$copy/mangrove_srch_func_ss_model.sdc"
    echo "handoff_spoil_views: mangrove_srch_func_ss_model.sdc has no minimum delay on west_data in $copy"
    ;;
  model-hold)
    # Shorten every hold arc of the func SS models by 20 ps
    for model in mangrove_srch_func_ss.lib mangrove_srch_func_ss_early.lib; do
      rm "$copy/$model"
      awk '/timing_type : hold_rising;/ { hold = 1 } /timing_type : setup_rising;/ { hold = 0 }
        hold && match($0, /values\("-?[0-9.]+"\)/) {
          value = substr($0, RSTART + 8, RLENGTH - 10)
          sub(/values\("-?[0-9.]+"\)/, sprintf("values(\"%.3f\")", value - 20))
          count++
        }
        { print }
        END { if (count == 0) exit 1 }' "$views/$model" >"$copy/$model"
    done
    echo "handoff_spoil_views: every hold arc 20 ps shorter in the func SS models in $copy"
    ;;
  port-delay)
    # Move the maximum input delay of west_valid 2 ps earlier in the func FF model SDC
    rm "$copy/mangrove_srch_func_ff_model.sdc"
    awk '/^set_input_delay .* -max .*\[get_ports \{west_valid\}\]/ { $2 = sprintf("%.4f", $2 - 2); count++ }
      { print }
      END { if (count != 1) exit 1 }' "$views/mangrove_srch_func_ff_model.sdc" >"$copy/mangrove_srch_func_ff_model.sdc"
    echo "handoff_spoil_views: west_valid's maximum input delay 2 ps smaller in mangrove_srch_func_ff_model.sdc in $copy"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
