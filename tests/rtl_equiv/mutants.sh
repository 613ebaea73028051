#!/bin/bash
# Survivor mutant proofs

set -u
cd "$(dirname "$0")/../.." || exit 1

limit=1200
all_checks="drain drain_control padding padding_control drain_miter padding_miter control_miter"
all_checks="$all_checks padding_segments segments_control padding_running running_control padding_datapath datapath_control datapath_cover"
checks=$all_checks
proved=0
failed=0

# Choose the level and the mutated lanes
# The sign-off numbers each level's mutants afresh. At srd the drain mutant leaves out lane 0's
# FIFO and the padding mutant is in lane 2, the last lane. At srd4 the drain mutant leaves out
# lane 3's FIFO and the padding mutant is in lane 2, which is not the last lane there.
level=${LEVEL:-srd}
case "$level" in
  srd)
    design=design.json
    folder=build/mutants
    drain_lane=${DRAIN_LANE:-0}
    padding_lane=${PADDING_LANE:-2}
    ;;
  srd4)
    design=designs/srd4.json
    folder=build/srd4/mutants
    drain_lane=${DRAIN_LANE:-3}
    padding_lane=${PADDING_LANE:-2}
    ;;
  *)
    echo "LEVEL is srd or srd4, not $level" >&2
    exit 1
    ;;
esac
lanes=$(jq -r '.defines.SRD_LANES // 3' "$design")
last_lane=$((lanes - 1))
if [ "$padding_lane" -ne "$last_lane" ]; then
  all_checks="$all_checks segments_cover draining_control draining_cover"
  checks=$all_checks
fi
echo "mutants: level $level, $lanes lanes, drain mutant on lane $drain_lane, padding mutant on lane $padding_lane"

# Signals that the one-copy checks read
probes="probe_sequencer_rst u_sequencer.rst probe_abort u_sequencer.abort"
probes="$probes probe_job_state u_sequencer.job_state probe_step_finished u_sequencer.step_finished"
probes="$probes probe_step_done step_done probe_skid_valid u_llr_out.skid_valid"
probes="$probes probe_fifo_filled u_llr_out.fifo_filled probe_front_rst gen_lane[$padding_lane].u_lane.u_front.rst"
probes="$probes probe_pass_start pass_start probe_step_taken gen_lane[$padding_lane].u_lane.u_front.step_taken"
probes="$probes probe_step_next gen_lane[$padding_lane].u_lane.u_front.step_next probe_sector_len sector_len"
probes="$probes probe_padded_len padded_len probe_pad gen_lane[$padding_lane].u_lane.u_front.pad"
probes="$probes probe_tail gen_lane[$padding_lane].u_lane.u_front.tail probe_running gen_lane[$padding_lane].u_lane.u_front.running"
probes="$probes probe_gate_enable gen_lane[$padding_lane].u_lane.gate_enable probe_lane_rst unit_rst"
probes="$probes probe_left_running gen_lane[$drain_lane].u_lane.u_front.running"
probes="$probes probe_left_draining gen_lane[$drain_lane].u_lane.u_front.draining"
probes="$probes probe_left_finishing gen_lane[$drain_lane].u_lane.u_front.finishing"
probes="$probes probe_left_done gen_lane[$drain_lane].u_lane.u_front.pass_done probe_turn u_llr_out.turn"

# Signals of the mutated lane, the output unit, the sequencer and the capture that padding_running reads
mutated=gen_lane[$padding_lane].u_lane
probes="$probes probe_step $mutated.u_front.step probe_last_step $mutated.u_front.last_step"
probes="$probes probe_position $mutated.u_front.position probe_head $mutated.u_front.head"
probes="$probes probe_entry_loaded $mutated.u_front.entry_loaded probe_almost_full $mutated.u_front.almost_full"
probes="$probes probe_feed_valid $mutated.u_front.feed_valid probe_advance $mutated.u_front.advance"
probes="$probes probe_draining $mutated.u_front.draining probe_finishing $mutated.u_front.finishing"
probes="$probes probe_drain_count $mutated.u_front.drain_count probe_done $mutated.u_front.pass_done"
probes="$probes probe_queue_valid $mutated.u_front.queue_valid probe_word_done $mutated.u_residual.word_done"
probes="$probes probe_input_valid $mutated.u_scale.input_valid probe_scaled_valid $mutated.u_scale.scaled_valid"
probes="$probes probe_distance_valid $mutated.u_branch.distance_valid probe_branch_valid $mutated.u_branch.branch_valid"
probes="$probes probe_acs_valid $mutated.u_acs.acs_valid probe_pair_valid $mutated.u_best.pair_valid"
probes="$probes probe_index_valid $mutated.u_best.index_valid probe_best_valid $mutated.u_best.best_valid"
probes="$probes probe_lead $mutated.u_output.lead probe_address $mutated.u_output.address"
probes="$probes probe_output_position $mutated.u_output.position probe_llr_own $mutated.u_output.llr_own"
probes="$probes probe_llr_beat_end $mutated.u_output.llr_beat_end probe_flags $mutated.u_output.flags"
probes="$probes probe_own_stage $mutated.u_residual.own_stage probe_flags_residual $mutated.u_residual.flags_residual"
probes="$probes probe_flags_partial $mutated.u_residual.flags_partial probe_flags_product $mutated.u_residual.flags_product"
probes="$probes probe_flags_sum $mutated.u_residual.flags_sum probe_fifo_full u_llr_out.fifo_almost_full"
probes="$probes probe_fifo_count u_llr_out.fifo_count[$padding_lane] probe_flush u_sequencer.flush"
probes="$probes probe_start_step $mutated.u_front.start_step"
probes="$probes probe_seg_first u_sequencer.seg_first probe_seg_end u_sequencer.seg_end"
probes="$probes probe_capture_armed u_capture.armed probe_capture_taking u_capture.taking"
probes="$probes probe_capture_pending u_capture.pad_pending"

# Sequencer signals that padding_segments reads
sequencer_probes="probe_job_state job_state probe_divide_count divide_count probe_segment_lane segment_lane"

# Datapath registers that the padding flag reaches, in groups, and signals that the pair reads
groups="probe_input_pad u_scale.input_pad probe_scaled_pad u_scale.scaled_pad"
groups="$groups probe_distance_zero u_branch.distance_zero probe_branch_metric u_branch.g_branch*.metric_held"
groups="$groups probe_decision u_acs.g_state*.decision_held probe_delta u_acs.g_state*.delta_held"
groups="$groups probe_survivors u_survivors.g_state*.held probe_reliability u_reliability.g_state*.held"
groups="$groups probe_index_survivor u_best.index_survivor probe_index_reliability u_best.index_reliability"
groups="$groups probe_best_decision u_best.best_decision probe_best_magnitude u_best.best_magnitude"
groups="$groups probe_magnitude_line u_output.magnitude_line probe_llr u_output.llr probe_history u_output.history"
groups="$groups probe_residual u_residual.residual"
groups="$groups probe_products u_residual.square_low,u_residual.square_high,u_residual.gradient_low,u_residual.gradient_high"
groups="$groups probe_sums u_residual.square,u_residual.gradient_term"
lane_probes="probe_input_valid u_scale.input_valid probe_scaled_valid u_scale.scaled_valid"
lane_probes="$lane_probes probe_distance_valid u_branch.distance_valid probe_branch_valid u_branch.branch_valid"
lane_probes="$lane_probes probe_acs_valid u_acs.acs_valid probe_pair_valid u_best.pair_valid"
lane_probes="$lane_probes probe_index_valid u_best.index_valid probe_best_valid u_best.best_valid"
lane_probes="$lane_probes probe_lead u_output.lead probe_llr_own u_output.llr_own"
lane_probes="$lane_probes probe_own_stage u_residual.own_stage probe_word_done u_residual.word_done"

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
  local defines=""
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "tests/rtl_equiv/mutants/$patch.patch" || return 1
  fi
  if [ "$patch" = drain ]; then
    defines="SRD_MUTANT_LANE=$drain_lane"
  elif [ "$patch" = padding ]; then
    defines="SRD_MUTANT_LANE=$padding_lane"
  fi
  MODEL_RTL="$copy/rtl" MODEL_DESIGN="$design" MODEL_DEFINES="$defines" MODEL_FILE="$target" MODEL_NAME="$module" \
    MODEL_PROBES="$list" yosys -q -l "${target%.il}.log" -c tests/rtl_equiv/mutant_model.tcl > /dev/null 2>&1
}

# Build a formal model of one unit of the RTL
# Usage: build_unit FILE MODULE TOP PROBES [GROUPS]
build_unit() {
  local target=$1 module=$2 top=$3 list=$4 sets=${5:-}
  MODEL_RTL=rtl MODEL_DESIGN="$design" MODEL_FILE="$target" MODEL_NAME="$module" MODEL_TOP="$top" \
    MODEL_PROBES="$list" MODEL_GROUPS="$sets" yosys -q -l "${target%.il}.log" -c tests/rtl_equiv/mutant_unit.tcl > /dev/null 2>&1
}

# Write the lane settings that the harnesses include
# Usage: write_lanes FOLDER
write_lanes() {
  {
    echo "\`define LANES $lanes"
    echo "\`define DRAIN_LANE $drain_lane"
    echo "\`define PADDING_LANE $padding_lane"
    if [ "$padding_lane" -ne "$last_lane" ]; then
      echo "\`define PADDING_INNER"
    fi
  } > "$1/mutant_lanes.vh"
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
  if [ "$status" = "$expected" ] && [ "$expected" = PASS ] && [ "${name%_cover}" != "$name" ]; then
    echo "PASS $name in $seconds s: every cover statement reached"
    proved=$((proved + 1))
  elif [ "$status" = "$expected" ] && [ "$expected" = PASS ]; then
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
    padding_segments|segments_control|padding_running|running_control|padding_datapath|datapath_control|datapath_cover) ;;
    segments_cover|draining_control|draining_cover)
      [ "$padding_lane" -ne "$last_lane" ] || stop "$check needs a padding mutant on a lane other than the last"
      ;;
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
  write_lanes "$work"
  case "$check" in
    padding_segments|segments_control|segments_cover)
      build_unit "$work/sequencer.il" sequencer_design srd_sequencer "$sequencer_probes" || stop "$check: the sequencer model does not build, see $work/sequencer.log"
      cp tests/rtl_equiv/mutant_segments.sv tests/rtl_equiv/mutant_segments.sby "$work/"
      if [ "$check" = segments_control ]; then
        prove "$check" "$work" mutant_segments.sby "$check" FAIL
      else
        prove "$check" "$work" mutant_segments.sby "$check" PASS
      fi
      ;;
    padding_datapath|datapath_control|datapath_cover|draining_cover)
      build_unit "$work/lane.il" lane_datapath srd_lane "$lane_probes" "$groups" || stop "$check: the datapath model does not build, see $work/lane.log"
      cp tests/rtl_equiv/mutant_pair.sv tests/rtl_equiv/mutant_pair.sby "$work/"
      if [ "$check" = datapath_control ]; then
        prove "$check" "$work" mutant_pair.sby "$check" FAIL
      else
        prove "$check" "$work" mutant_pair.sby "$check" PASS
      fi
      ;;
    drain|drain_control|padding|padding_control|padding_running|running_control|draining_control)
      build_model "$work/design.il" srd_design "" "$probes" || stop "$check: the design model does not build, see $work/design.log"
      cp tests/rtl_equiv/mutant_check.sv tests/rtl_equiv/mutant_check.sby "$work/"
      if [ "$check" = drain_control ] || [ "$check" = running_control ] || [ "$check" = draining_control ]; then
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
