#!/bin/bash
# Clock, utilization and Vt targets

set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

variant=${FLOW_VARIANT:-base}
stage=${STAGE:-6_final}
threads=${NUM_CORES:-4}
logs=${SRD_BUILD:-build/flow}/$variant/logs
start=$(date +%s)
passed=0
failed=0

# Run one script and count its verdict
run() {
  local name=$1
  local script=$2
  local corner=${3:-slow}
  local mode=${4:-func}
  echo "running $name on $stage"
  if env STAGE="$stage" CORNER="$corner" MODE="$mode" NUM_CORES="$threads" FLOW_VARIANT="$variant" \
      timeout 1800 openroad -no_init -exit "$script" > "$logs/$name.log" 2>&1 \
      && grep -qx 'CHECK PASS' "$logs/$name.log"; then
    echo "pass  $name after $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    grep -E '^  FAIL|^CHECK FAIL' "$logs/$name.log"
    echo "FAIL  $name, see $logs/$name.log"
    failed=$((failed + 1))
  fi
}

# Check the tool
command -v openroad > /dev/null || { echo "targets: openroad is missing"; exit 1; }
mkdir -p "$logs"

# Measure the clocks at each corner, then the areas, the Vt mix, the hold margin and the hold buffers
run clock_slow flow/scripts/clock_report.tcl slow
run clock_fast flow/scripts/clock_report.tcl fast
run targets flow/scripts/targets.tcl
run hold_func flow/scripts/hold_margin.tcl fast func
run hold_shift flow/scripts/hold_margin.tcl fast shift
run hold_buffers flow/scripts/hold_buffers.tcl

echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
