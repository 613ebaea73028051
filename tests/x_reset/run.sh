#!/bin/bash
# Reset X check in Icarus

set -u
cd "$(dirname "$0")/../.." || exit 1

passed=0
failed=0

# Print the summary and stop
finish() {
  echo "x_reset: $passed passed, $failed failed"
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
  fi
  exit 0
}

# Count a failure that stops the check
stop() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

# Read the design under test from the arguments
mode=rtl
source=rtl
cycles=1000
limit=30
case "${1:-}" in
  "")
    ;;
  --rtl)
    source=${2:-}
    [ -d "$source" ] || stop "RTL folder '$source' not found"
    ;;
  --netlist)
    mode=netlist
    source=${2:-}

    # Check fewer cycles, since a gate-level run is far slower
    cycles=400
    limit=150
    [ -f "$source" ] || stop "netlist '$source' not found"
    ;;
  *)
    echo "usage: $0 [--rtl FOLDER | --netlist FILE]" >&2
    stop "unknown argument '$1'"
    ;;
esac

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done

# Each level (the Makefile's SRD_BUILD) simulates in a folder of its own
base=$(dirname "${SRD_BUILD:-build/flow}")/x_reset
folder=$base/sim_$mode
if [ "$mode" = rtl ] && [ "$source" != rtl ]; then
  folder=$base/sim_$(basename "$source")
fi
rm -rf "$folder"
mkdir -p "$folder"
echo "checking $mode from $source in $folder"

# Rewrite the macro models to import the hook package
# Icarus 13 cannot parse a package-qualified call used as a statement
# (srd_tb_pkg::map_access(...);), but it accepts the same call through an import.
models="tests/x_reset/srd_tb_pkg.sv"
for macro in fakeram7_256x256 fakeram7_256x34; do
  [ -f "tb/models/$macro.v" ] || stop "tb/models/$macro.v not found"
  sed -e 's/srd_tb_pkg:://g' -e '/^);/a\  import srd_tb_pkg::*;' "tb/models/$macro.v" > "$folder/$macro.v"
  grep -q "^  import srd_tb_pkg::\*;" "$folder/$macro.v" || stop "cannot rewrite the model of $macro"
  models="$models $folder/$macro.v"
done

# Collect the design files
if [ "$mode" = rtl ]; then
  [ -f "$source/srd_pkg.sv" ] || stop "$source/srd_pkg.sv not found"
  design="$source/srd_pkg.sv $(ls "$source"/*.sv | grep -v '/srd_pkg\.sv$' | tr '\n' ' ') tb/models/ICGx1_ASAP7_75t_R.v"
else

  # Take the kit's cell models, renamed for the LVT and SLVT cells
  # The kit ships models of the RVT cells only. The other threshold flavors
  # share their function, so their models are the RVT ones under new names.
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || stop "ASAP7 cell models not found in $cells"
  design=""
  for file in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    name=$(basename "$file" .v)
    cp "$file" "$folder/${name}_R.v"
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$folder/${name}_L.v"
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$folder/${name}_SL.v"
    design="$design $folder/${name}_R.v $folder/${name}_L.v $folder/${name}_SL.v"
  done
  design="$design $source"
fi

# Compile
# The timescale is the testbench's, for files that set none.
{
  echo "+timescale+1ns/1ps"
  for file in $models $design tests/x_reset/x_reset_tb.sv; do
    echo "$file"
  done
} > "$folder/files.f"
echo "compiling with $(iverilog -V 2>/dev/null | head -n 1)"
# The RTL takes the level's lane count (SRD_LANES), as synthesis does
defines=()
if [ -n "${SRD_LANES:-}" ]; then
  defines=(-DSRD_LANES="$SRD_LANES")
fi
if ! iverilog -g2012 "${defines[@]}" -s x_reset_tb -c "$folder/files.f" -o "$folder/x_reset.vvp" > "$folder/compile.log" 2>&1; then
  grep -v "sorry: constant selects in always_" "$folder/compile.log" | head -n 20
  stop "compilation, see $folder/compile.log"
fi

# Run with each reset released first, at two phases of clk_fab
# The two runs go side by side, each on one thread, and their lines are
# marked with the reset released first.
orders="fabric channel"
for order in $orders; do
  phase=0.37
  [ "$order" = channel ] && phase=1.93
  echo "running with the $order reset released first"
  (
    timeout "$limit" vvp -n "$folder/x_reset.vvp" +first="$order" +fabric_phase_ns="$phase" \
      +check_cycles="$cycles" 2>&1 | tee "$folder/${order}_first.log" | sed -u "s/^/$order first: /"
    echo "${PIPESTATUS[0]}" > "$folder/${order}_first.status"
  ) &
done
wait

# Count the results of each run
for order in $orders; do
  log=$folder/${order}_first.log
  status=$(cat "$folder/${order}_first.status" 2> /dev/null || echo unknown)
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ "$status" != 0 ]; then
    echo "FAIL vvp exits with status $status with the $order reset first"
    failed=$((failed + 1))
  elif ! grep -q "run finished" "$log"; then
    echo "FAIL the run with the $order reset first does not reach its end"
    failed=$((failed + 1))
  fi
done

finish
