#!/bin/bash
# Survivor mutant proofs

set -u
cd "$(dirname "$0")/../.." || exit 1

folder=build/mutants
limit=1200
all_checks="drain drain_control padding padding_control drain_miter padding_miter control_miter"
checks=$all_checks
proved=0
failed=0

# Signals that the one-copy checks read
probes="probe_sequencer_rst u_sequencer.rst probe_abort u_sequencer.abort"
probes="$probes probe_job_state u_sequencer.job_state probe_step_finished u_sequencer.step_finished"
probes="$probes probe_step_done step_done probe_skid_valid u_llr_out.skid_valid"
probes="$probes probe_fifo_filled u_llr_out.fifo_filled probe_front_rst gen_lane[2].u_lane.u_front.rst"
probes="$probes probe_pass_start pass_start probe_step_taken gen_lane[2].u_lane.u_front.step_taken"
probes="$probes probe_step_next gen_lane[2].u_lane.u_front.step_next probe_sector_len sector_len"
probes="$probes probe_padded_len padded_len probe_pad gen_lane[2].u_lane.u_front.pad"
probes="$probes probe_tail gen_lane[2].u_lane.u_front.tail probe_running gen_lane[2].u_lane.u_front.running"
probes="$probes probe_gate_enable gen_lane[2].u_lane.gate_enable probe_lane_rst unit_rst"
probes="$probes probe_first_running gen_lane[0].u_lane.u_front.running"
probes="$probes probe_first_draining gen_lane[0].u_lane.u_front.draining"
probes="$probes probe_first_finishing gen_lane[0].u_lane.u_front.finishing"
probes="$probes probe_first_done gen_lane[0].u_lane.u_front.pass_done probe_turn u_llr_out.turn"

# Print the summary and stop
finish() {
  echo "mutants: $proved passed, $failed failed or undecided"
  if [ "$failed" -ne 0 ] || [ "$proved" -eq 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
  fi
  echo "MUTANT PROOFS PASS"
  exit 0
}

# Count a failure that stops the run
stop() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

# Build a formal model of the RTL with one patch applied
# Usage: build_model FILE MODULE PATCH [PROBES]
build_model() {
  local target=$1 module=$2 patch=$3 list=${4:-}
  local copy="${target%.il}_rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "tests/rtl_equiv/mutants/$patch.patch" || return 1
  fi
  MODEL_RTL="$copy/rtl" MODEL_FILE="$target" MODEL_NAME="$module" MODEL_PROBES="$list" \
    yosys -q -l "${target%.il}.log" -c tests/rtl_equiv/mutant_model.tcl > /dev/null 2>&1
}

# Run one proof and judge it
# Usage: prove NAME FOLDER SBY [TASK] EXPECTED
prove() {
  local name=$1 work=$2 config=$3 task=$4 expected=$5
  local start seconds status
  echo "proving $name, limit $limit s"
  start=$(date +%s)
  (cd "$work" && timeout $((limit + 120)) sby -f "$config" $task > sby.log 2>&1)
  seconds=$(( $(date +%s) - start ))
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -n 1)
  grep -E "summary: (engine_0|.*failed assertion|counterexample)" "$work/sby.log" | sed 's/^.*summary: /  /'
  if [ "$status" = "$expected" ] && [ "$expected" = PASS ]; then
    echo "PASS $name in $seconds s: proved for every input sequence from reset"
    proved=$((proved + 1))
  elif [ "$status" = "$expected" ] && [ "$expected" = FAIL ]; then
    echo "PASS $name in $seconds s: counterexample found, as the control must give"
    proved=$((proved + 1))
  elif [ "$status" = "$expected" ]; then
    echo "PASS $name in $seconds s: induction fails, as the control must give"
    proved=$((proved + 1))
  elif [ "$expected" != PASS ] && [ "$status" = PASS ]; then
    echo "FAIL $name in $seconds s: proved, so the control did not fail"
    failed=$((failed + 1))
  elif [ "$status" = TIMEOUT ]; then
    echo "UNDECIDED $name in $seconds s: no result within $limit s, see $work/sby.log"
    failed=$((failed + 1))
  elif [ "$status" = UNKNOWN ]; then
    echo "UNDECIDED $name in $seconds s: induction fails, see $work/sby.log"
    failed=$((failed + 1))
  elif [ "$status" = FAIL ]; then
    echo "FAIL $name in $seconds s: counterexample, see $work/sby.log"
    failed=$((failed + 1))
  else
    echo "FAIL $name in $seconds s: ${status:-no verdict}, see $work/sby.log"
    failed=$((failed + 1))
  fi
}

# Read the checks to run
if [ $# -gt 0 ]; then
  checks="$*"
fi
for check in $checks; do
  case "$check" in
    drain|drain_control|padding|padding_control|drain_miter|padding_miter|control_miter) ;;
    *)
      echo "usage: $0 [CHECK ...], CHECK one of: $all_checks" >&2
      stop "unknown check '$check'"
      ;;
  esac
done

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 jq patch timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
mkdir -p "$folder"

for check in $checks; do
  work="$folder/$check"
  rm -rf "$work"
  mkdir -p "$work"
  echo "building the models of $check in $work"
  case "$check" in
    drain|drain_control|padding|padding_control)
      build_model "$work/design.il" srd_design "" "$probes" || stop "$check: the design model does not build, see $work/design.log"
      cp tests/rtl_equiv/mutant_check.sv tests/rtl_equiv/mutant_check.sby "$work/"
      if [ "$check" = drain_control ]; then
        prove "$check" "$work" mutant_check.sby "$check" UNKNOWN
      elif [ "$check" = padding_control ]; then
        prove "$check" "$work" mutant_check.sby "$check" FAIL
      else
        prove "$check" "$work" mutant_check.sby "$check" PASS
      fi
      ;;
    *_miter)
      build_model "$work/design.il" srd_design "" || stop "$check: the design model does not build, see $work/design.log"
      build_model "$work/mutant.il" srd_mutant "${check%_miter}" || stop "$check: the mutant model does not build, see $work/mutant.log"
      cp tests/rtl_equiv/mutant_miter.sv tests/rtl_equiv/mutant_miter.sby "$work/"
      if [ "$check" = control_miter ]; then
        prove "$check" "$work" mutant_miter.sby "" FAIL
      else
        prove "$check" "$work" mutant_miter.sby "" PASS
      fi
      ;;
  esac
done

finish
