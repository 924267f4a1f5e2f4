#!/bin/bash
# Usage: tests/cases/flat_timing_damage.sh OUTPUT_DIR
# Runs the flat timing check twice on damaged inputs and passes only if the
# check fails both times: once with the lane's parasitics cut short, so that
# lane nets go unannotated, and once with a lane netlist that is missing.
set -u
out=${1:?usage: flat_timing_damage.sh OUTPUT_DIR}
mkdir -p "$out"
lane_spef=${FLAT_LANE_SPEF:-build/gue_lane/6_final.spef}
[ -r "$lane_spef" ] || { echo "flat-timing damage: cannot read $lane_spef"; exit 1; }

# Keep the header and the first half of the nets only.
nets=$(grep -c '^\*D_NET' "$lane_spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' "$lane_spef" > "$out/cut.spef"

status=0
if make --no-print-directory flat-timing FLAT_LANE_SPEF="$out/cut.spef" FLAT_DIR="$out/cut" > "$out/cut.log" 2>&1; then
  echo "flat-timing damage: a lane SPEF cut in half passed"
  status=1
else
  grep "^flat-timing:" "$out/cut.log" | head -4
fi
if make --no-print-directory flat-timing FLAT_LANE_NETLIST="$out/missing.v" FLAT_DIR="$out/missing" > "$out/missing.log" 2>&1; then
  echo "flat-timing damage: a missing lane netlist passed"
  status=1
else
  grep "^flat-timing:" "$out/missing.log" | head -4
fi
[ $status -eq 0 ] && echo "flat-timing damage: the check failed on both damaged inputs"
exit $status
