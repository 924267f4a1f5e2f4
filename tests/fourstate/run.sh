#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
view=${1:?usage: run.sh rtl|netlist [OUTPUT_DIR]}
out=${2:-$root/build/fourstate/$view}
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v iverilog >/dev/null || { echo "fourstate: FAIL, iverilog not found"; exit 1; }
mkdir -p "$out"

# SOURCES
case $view in
  rtl)
    "$root/scripts/lvt_cell_models.sh" "$out/lvt_cells.v"
    sources=("$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv "$root"/rtl/top/*.sv "$out/lvt_cells.v")
    ;;
  netlist)
    top_netlist=${TOP_NETLIST:-$root/build/gue_top/1_synth.v}
    lane_netlist=${LANE_NETLIST:-$root/build/gue_lane/1_synth.v}
    for netlist in "$top_netlist" "$lane_netlist"; do
      [ -r "$netlist" ] || { echo "fourstate: FAIL, cannot read $netlist"; exit 1; }
    done

    # The kit ships Verilog for its RVT cells only. The other flavours have
    # the same functions, so their models are renamed copies of the RVT ones.
    kit_verilog=$FLOW_HOME/platforms/asap7/verilog/stdcell
    kit_files=("$kit_verilog"/asap7sc7p5t_*_RVT_TT_*.v)
    [ -r "${kit_files[0]}" ] || { echo "fourstate: FAIL, no RVT cell Verilog in $kit_verilog"; exit 1; }
    : > "$out/kit_cells.v"
    for flavour in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${kit_files[@]}" >> "$out/kit_cells.v"
    done
    sources=("$top_netlist" "$lane_netlist" "$out/kit_cells.v")
    ;;
  *)
    echo "usage: run.sh rtl|netlist [OUTPUT_DIR]" >&2
    exit 2
    ;;
esac

# BUILD
# Icarus calls every ifnone path of the kit's specify blocks, and every constant
# select in an always_comb, unsupported. Neither changes this simulation, so
# those lines stay in the log and out of the summary.
if ! iverilog -g2012 -gsupported-assertions -o "$out/sim.vvp" -s tb_fourstate \
    "$root/tests/fourstate/tb_fourstate.sv" "${sources[@]}" "$root"/models/*.v > "$out/build.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' "$out/build.log" | head -40
  echo "fourstate: FAIL, $view does not build in Icarus (log in $out/build.log)"
  exit 1
fi

# RUN
status=0
timeout "${FOURSTATE_TIMEOUT:-3600}" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ]; then
  echo "fourstate: FAIL, $view simulation exited with status $status"
  exit 1
fi
case "$(grep '^fourstate: ' "$out/sim.log" | tail -1)" in
  "fourstate: PASS") ;;
  "") echo "fourstate: FAIL, $view simulation ended without a result"; exit 1 ;;
  *) exit 1 ;;
esac
