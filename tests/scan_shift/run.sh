#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: run.sh gue_lane|gue_top NETLIST LANE_NETLIST OUTPUT_DIR"
level=${1:?$usage}
netlist=${2:?$usage}
lane_netlist=${3:?$usage}
out=${4:?$usage}
fail() { echo "scan-shift: FAIL, $*"; exit 1; }

# TOOLS AND INPUTS
: "${FLOW_HOME:?FLOW_HOME is not set}"
for tool in python3 yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
case $level in
  gue_lane) netlists=("$netlist"); defines=() ;;
  gue_top) netlists=("$netlist" "$lane_netlist"); defines=(-DLEVEL_TOP) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
for file in "${netlists[@]}"; do
  [ -r "$file" ] || fail "cannot read netlist $file"
done
mkdir -p "$out"
limit=${SCAN_SHIFT_TIMEOUT:-1200}
states=(zeros ones random)

# CHAINS
python3 "$root/tests/scan_shift/trace_chains.py" "$level" "${netlists[@]}" > "$out/chains.log" || { cat "$out/chains.log"; fail "chains of $netlist do not trace"; }
grep '^scan-shift: ' "$out/chains.log"
read -r -a plusargs < <(tail -1 "$out/chains.log")
[ "${#plusargs[@]}" -eq 16 ] || fail "the trace gave ${#plusargs[@]} chain arguments, not 16"

# CELL MODELS
# Yosys writes each cell's Liberty function with its flip-flops as
# nonblocking assignments, so flops behind clock buffers and gates sample
# before any of them changes, which the kit's UDP models do not guarantee.
# The clock gate has no function that Yosys reads, and comes with the
# asynchronous flop from the project's own models. Taps and fill have none.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=()
for vt in ${VT_LIST:-L R}; do
  for family in AO OA SIMPLE INVBUF; do
    for lib in "$liberty_dir"/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*; do
      [ -r "$lib" ] || fail "no $family ${vt}VT Liberty in $liberty_dir"
      reads+=("read_liberty -ignore_miss_func $lib;")
    done
  done
done
seq_lib=$liberty_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
[ -r "$seq_lib" ] || fail "cannot read $seq_lib"
yosys -q -l "$out/cells.log" -p "${reads[*]} read_liberty -ignore_miss_func $seq_lib; delete DFFASRHQN*; opt -purge; write_verilog -noattr $out/liberty_cells.v" >/dev/null \
  || fail "Yosys could not write cell models (log in $out/cells.log)"
"$root/scripts/lvt_cell_models.sh" "$out/lvt_cells.v" >/dev/null || fail "no clock gate model"

: > "$out/physical_cells.v"
for lef in ${CELL_LEFS:?CELL_LEFS is not set}; do
  awk '/^MACRO/ { name = $2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule" }' "$lef" >> "$out/physical_cells.v"
done

# BUILD
# Verilator leaves out the logic that cannot reach scan_out with the test
# pins held high, so the full top builds in about a minute and shifts in
# under a second. Any warning other than lint and style stops the build.
rm -rf "$out/obj"
build=0
timeout "$limit" verilator --binary --timing -j 4 --threads 1 -O1 -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique "${defines[@]}" --top-module tb_scan_shift -Mdir "$out/obj" \
  "$root/tests/scan_shift/tb_scan_shift.sv" "${netlists[@]}" "$out/liberty_cells.v" "$out/lvt_cells.v" \
  "$out/physical_cells.v" "$root"/models/*.v > "$out/build.log" 2>&1 || build=$?
[ "$build" -ne 124 ] || fail "$level build did not finish within $limit s"
if [ "$build" -ne 0 ]; then
  grep -E '^%(Error|Warning)' "$out/build.log" | head -20
  fail "$level does not build in Verilator (log in $out/build.log)"
fi

# RUN
# Verilator has no unknown value. Every flop, latch, memory word and X in
# the netlist starts at 0 in the first run, at 1 in the second and at random
# in the third. A bit after the flush that differs between the first two
# depends on an unknown.
status=0
rm -f "$out"/capture_*.txt
for start in 0 1 2; do
  log=$out/sim_$start.log
  run=0
  timeout "$limit" "$out/obj/Vtb_scan_shift" "${plusargs[@]}" +capture="$out/capture_$start.txt" \
    +verilator+rand+reset+$start +verilator+seed+1 > "$log" 2>&1 || run=$?
  [ "$run" -ne 124 ] || fail "$level simulation did not finish within $limit s"
  [ "$run" -eq 0 ] || fail "$level simulation exited with status $run (log in $log)"
  result=$(grep '^scan-shift: ' "$log" | tail -1)
  if [ "$start" -eq 0 ] || [ "$result" != "scan-shift: PASS" ]; then
    grep '^scan-shift: ' "$log" | sed '$d'
  fi
  case $result in
    "scan-shift: PASS") echo "scan-shift: PASS from initial state ${states[$start]}" ;;
    "scan-shift: FAIL"*) echo "$result, from initial state ${states[$start]}"; status=1 ;;
    *) fail "$level simulation ended without a result (log in $log)" ;;
  esac
done

# UNKNOWNS
paste -d ' ' "$out/capture_0.txt" "$out/capture_1.txt" | awk '
  NF != 2 { print "scan-shift: FAIL, capture line " NR " is incomplete"; bad = 1; next }
  {
    count = 0
    for (i = 1; i <= length($1); i++) if (substr($1, i, 1) != substr($2, i, 1)) count++
    if (count) { print "scan-shift: chain " NR - 1 " FAIL, " count " bits after the flush are unknown"; bad = 1 }
  }
  END { if (NR != 8) { print "scan-shift: FAIL, " NR " chains captured"; bad = 1 }; exit bad }' || status=1

[ "$status" -eq 0 ] || fail "$level does not shift"
echo "scan-shift: PASS, $level"
