#!/bin/bash
# Lane count of each level in its synthesis report
#
# The synthesis report by unit (synth_cells.txt) lists one row for each lane
# instance, gen_lane[N].u_lane of module srd_lane. srd must show three and
# srd4 four, so that the lane count is known to reach synthesis at each
# level of one checkout. With --self-test the expectations are swapped, and
# the check must then fail on both levels.

set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

variant=${FLOW_VARIANT:-base}
declare -A expected=([srd]=3 [srd4]=4)
declare -A report=([srd]=build/flow/$variant/reports/synth_cells.txt [srd4]=build/srd4/flow/$variant/reports/synth_cells.txt)
if [ "${1:-}" = "--self-test" ]; then
  expected=([srd]=4 [srd4]=3)
fi

passed=0
failed=0
for level in srd srd4; do
  file=${report[$level]}
  if [ ! -s "$file" ]; then
    echo "FAIL  $level: $file is missing"
    failed=$((failed + 1))
    continue
  fi
  lanes=$(grep -cE '^gen_lane\[[0-9]+\]\.u_lane +srd_lane ' "$file")
  if [ "$lanes" -eq "${expected[$level]}" ]; then
    echo "pass  $level: $lanes lane instances in $file"
    passed=$((passed + 1))
  else
    echo "FAIL  $level: $lanes lane instances in $file, expected ${expected[$level]}"
    failed=$((failed + 1))
  fi
done

echo "levels: $passed passed, $failed failed"
if [ "${1:-}" = "--self-test" ]; then
  # Both levels must have failed against the swapped counts
  [ "$failed" -eq 2 ] && [ "$passed" -eq 0 ] && echo "levels self-test: both wrong counts refused" && exit 0
  echo "levels self-test: a wrong count was passed"
  exit 1
fi
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
