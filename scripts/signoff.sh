#!/bin/bash
# Usage: scripts/signoff.sh, from make signoff, with SIGNOFF_MAKE, SIGNOFF_OUT,
# SIGNOFF_CORES and SIGNOFF_LAST_CORES in the environment (not MAKE, which
# Verilator reads as one command name).
#
# The sign-off phase of make signoff. Each branch starts as soon as what it
# reads is built, so that the sign-off runs and own checks of one level or
# state go on while the next one builds:
#
#   lane     the lane's ECO'd views (its frozen ones are built before), its
#            two sign-off runs and its own checks in both states, while the
#            top routes;
#   frozen   the top's frozen views, its sign-off run and its frozen own
#            checks, while the top's ECO runs; then the own checks' bad
#            inputs, once the ECO'd top's DEF is written;
#   eco      the top's ECO'd views (in the foreground), then its sign-off
#            run and its ECO'd own checks;
#   last     the checks that read both states of both levels.
#
# A top's sign-off run judges the lane's GDS only once the lane's own run
# has (its levels check, and the lanes' power with it), so the top's runs
# start after the lane's branch has ended. No two branches build the same
# stage: every stage that two of them read is built before they start.
# Each step's log is SIGNOFF_OUT/BRANCH.N.log, and its verdict a line of
# SIGNOFF_OUT/results; the phase fails when any step fails or writes none.
set -u
: "${SIGNOFF_MAKE:?SIGNOFF_MAKE is not set}" "${SIGNOFF_OUT:?SIGNOFF_OUT is not set}"
cores=${SIGNOFF_CORES:-4}
last_cores=${SIGNOFF_LAST_CORES:-$cores}
build_dir=${BUILD_DIR:-build}
out=$SIGNOFF_OUT
mkdir -p "$out"
results=$out/results
: > "$results"
rm -f "$out"/*.log "$out"/eco_top.built "$out"/eco_top.failed
signoff_run="env -u GUE_TEST_PINS signoff run -j $cores"
# The ECO'd top's run comes after the last build stage.
last_run="env -u GUE_TEST_PINS signoff run -j $last_cores"

# One step of a branch: its log, its verdict line. The branch's count gives
# the log's number; a step started in the background takes its number first.
count=0
step() {
  local branch=$1 command=$2
  count=$((count + 1))
  local log=$out/$branch.$count.log
  echo "signoff: [$branch] $command, log in $log"
  # A sign-off run passes on its verdict SIGNOFF PASS alone: OPEN and
  # PARTIAL also exit 0.
  if sh -c "$command" > "$log" 2>&1 && \
      { [[ $command != *"signoff run"* ]] || tail -n 1 "$log" | grep -q "^SIGNOFF PASS"; }; then
    echo "PASS $branch.$count $command" >> "$results"
  else
    echo "FAIL $branch.$count $command" >> "$results"
    echo "signoff: [$branch] FAILED $command"
  fi
  echo "signoff: [$branch] $count: $(tail -n 1 "$log")"
}

# A build in the foreground: when it fails there is nothing to judge.
build() {
  echo "signoff: build, $1"
  if ! sh -c "$1"; then
    echo "FAIL build $1" >> "$results"
    echo "signoff: FAILED build $1"
    return 1
  fi
}

lane_branch() {
  count=0
  step lane "$SIGNOFF_MAKE eco-views LEVEL=gue_lane"
  step lane "$signoff_run signoff/gue_lane.toml --out $out/gue_lane" &
  local frozen_run=$!
  count=$((count + 1))
  step lane "$signoff_run signoff/gue_lane_eco.toml --out $out/gue_lane_eco" &
  local eco_run=$!
  count=$((count + 1))
  for check in check-targets vt-mix scan-shift check-targets-eco vt-mix-eco scan-shift-eco; do
    step lane "$SIGNOFF_MAKE $check LEVEL=gue_lane"
  done
  wait $frozen_run $eco_run
}

frozen_branch() {
  count=0
  step frozen "$SIGNOFF_MAKE views LEVEL=gue_top"
  step frozen "$signoff_run signoff/gue_top.toml --out $out/gue_top" &
  local run=$!
  count=$((count + 1))
  for command in \
      "$SIGNOFF_MAKE check-targets LEVEL=gue_top" \
      "$SIGNOFF_MAKE check-targets LEVEL=gue_top CHECK_STAGE=final" \
      "$SIGNOFF_MAKE vt-mix LEVEL=gue_top" \
      "$SIGNOFF_MAKE scan-shift LEVEL=gue_top" \
      "$SIGNOFF_MAKE fourstate TOP_NETLIST=$build_dir/gue_top/6_final.v LANE_NETLIST=$build_dir/gue_lane/6_final.v" \
      "$SIGNOFF_MAKE flat-timing"; do
    step frozen "$command"
  done
  # The bad inputs include a macro moved in the ECO'd top's DEF.
  while [ ! -f "$out/eco_top.built" ] && [ ! -f "$out/eco_top.failed" ]; do
    sleep 30
  done
  if [ -f "$out/eco_top.built" ]; then
    step frozen "$SIGNOFF_MAKE own-check-faults"
  else
    echo "FAIL frozen own-check-faults: the ECO'd top was not built" >> "$results"
  fi
  wait $run
}

eco_branch() {
  count=0
  step eco "$last_run signoff/gue_top_eco.toml --out $out/gue_top_eco" &
  local run=$!
  count=$((count + 1))
  for command in \
      "$SIGNOFF_MAKE check-targets-eco LEVEL=gue_top" \
      "$SIGNOFF_MAKE vt-mix-eco LEVEL=gue_top" \
      "$SIGNOFF_MAKE scan-shift-eco LEVEL=gue_top" \
      "$SIGNOFF_MAKE fourstate-eco" \
      "$SIGNOFF_MAKE flat-timing-eco"; do
    step eco "$command"
  done
  wait $run
}

# THE LANE, WHILE THE TOP ROUTES
lane_branch &
lane_pid=$!
build "$SIGNOFF_MAKE repair LEVEL=gue_top" || { wait $lane_pid; exit 1; }
wait $lane_pid

# THE TOP'S FROZEN VIEWS AND CHECKS, WHILE ITS ECO RUNS
frozen_branch &
frozen_pid=$!
if build "$SIGNOFF_MAKE eco-views LEVEL=gue_top"; then
  touch "$out/eco_top.built"
  eco_branch
else
  touch "$out/eco_top.failed"
fi
wait $frozen_pid

# BOTH STATES
count=0
step last "$SIGNOFF_MAKE banned-cells"
step last "$SIGNOFF_MAKE macro-placement"

passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "signoff: $passed passed, $failed failed"
grep "^FAIL " "$results" | sed 's/^/signoff: /'
test "$failed" -eq 0 && test "$passed" -gt 0
