#!/usr/bin/env bash
# CI steps side by side

set -uo pipefail
cd "$(dirname "$0")/.."

begin=$(date +%s)
logs=build/ci
placed=${CI_PLACED:?the placed database}
rm -rf "$logs"
mkdir -p "$logs"

# Threads of each group
# The flow keeps NUM_CORES, which the placed database depends on. The benches
# run beside synthesis, which takes one thread. After placement the report's
# global route keeps NUM_CORES too, and the checks beside it take one thread
# each, so that the machine's 15 cores hold about 14 threads at most. srd4's
# bench (two threads) and its synthesis (one) run beside srd's synthesis and
# benches, before srd's placement needs the cores.
bench_cores=${CI_BENCH_CORES:-6}
check_cores=${CI_CHECK_CORES:-1}
early_cores=${CI_EARLY_CORES:-3}
srd4_cores=${CI_SRD4_CORES:-2}

# Run the benches at a lower priority
# Synthesis outlasts them and sets the length of the run, so it gets the
# cores first when other work loads the machine.
aside=(nice -n 5)

# Run one step into its own log and note its exit status and time
step() {
  local name=$1
  shift
  local start status=0
  start=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1 || status=$?
  echo "$status $(($(date +%s) - start))" > "$logs/$name.status"
  return "$status"
}

# Start the flow, then the report and the checks on the placed design
# The later steps take the placed database as it is (make -o), so that no two
# makes rewrite the stage hashes at once.
after_place=(report check-floorplan check-func check-shift early)
(
  if step place make --no-print-directory place; then
    keep=(--no-print-directory -o "$placed")
    step report make "${keep[@]}" report &
    for mode in floorplan func shift; do
      step check-$mode make "${keep[@]}" check-$mode NUM_CORES="$check_cores" &
    done
    step early make "${keep[@]}" early SIGNOFF_CORES="$early_cores" &
    wait
  else
    for name in "${after_place[@]}"; do
      echo "not run, because the flow through placement failed" > "$logs/$name.log"
      echo "not-run 0" > "$logs/$name.status"
    done
  fi
) &
flow=$!

# Start the benches beside the flow
(
  step model "${aside[@]}" make --no-print-directory model-test
  step bench "${aside[@]}" make --no-print-directory bench SIGNOFF_CORES="$bench_cores"
) &
bench=$!
(
  step lanes "${aside[@]}" make --no-print-directory bench-lanes
  step x-reset "${aside[@]}" make --no-print-directory x-reset
) &
lanes=$!

# Synthesize srd4 and run its bench, then compare the lane counts of both
# levels' synthesis reports once srd's flow has passed synthesis
(
  step bench-srd4 "${aside[@]}" make --no-print-directory bench LEVEL=srd4 SIGNOFF_CORES="$srd4_cores"
  step synth-srd4 "${aside[@]}" make --no-print-directory synth LEVEL=srd4
  while [ ! -f "$logs/place.status" ] && [ ! -s "build/flow/base/reports/synth_cells.txt" ]; do
    sleep 5
  done
  step levels bash -c 'bash tests/levels/run.sh && bash tests/levels/run.sh --self-test'
) &
levels=$!

# Print each step's log once it ends, in a fixed order
names=(model bench lanes x-reset bench-srd4 synth-srd4 levels place "${after_place[@]}")
titles=(
  "Checking the reference model"
  "Running the bench, coverage and mutants"
  "Running the short cases, the abort sweep and the reset status runs at every LANES value"
  "Running the four-state reset check"
  "Running srd4's bench, coverage and mutants at four lanes"
  "Synthesizing srd4"
  "Comparing the lane counts of srd's and srd4's synthesis reports"
  "Running the flow through placement"
  "Reporting on the placed design"
  "Checking the floorplan of the placed design"
  "Checking the placed design in the functional mode"
  "Checking the placed design in the shift mode"
  "Running the early sign-off on the placed design"
)
passed=0
failed=0
summary=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  echo "${titles[$index]}"

  # Wait for the step, and give up once every group has ended without it
  while [ ! -f "$logs/$name.status" ]; do
    if ! kill -0 "$flow" "$bench" "$lanes" "$levels" 2> /dev/null; then
      sleep 1
      [ -f "$logs/$name.status" ] || echo "lost 0" > "$logs/$name.status"
      break
    fi
    sleep 5
  done

  cat "$logs/$name.log" 2> /dev/null
  read -r status seconds < "$logs/$name.status"
  case $status in
    0) result="passed in $seconds s" ;;
    not-run) result="failed, as it could not run" ;;
    lost) result="failed, as it ended without a status" ;;
    *) result="failed with status $status after $seconds s" ;;
  esac
  echo "$name $result"
  summary+=("$(printf '  %-16s %s' "$name" "$result")")
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
wait

# Sum up
echo "Steps"
printf '%s\n' "${summary[@]}"
echo "ci took $(($(date +%s) - begin)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
