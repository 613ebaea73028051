#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
variant=${FLOW_VARIANT:-base}
database=${SCAN_DATABASE:-${SRD_BUILD:-build/flow}/$variant/db/3_3_repair.odb}
listing=${SCAN_CHAINS:-${SRD_BUILD:-build/flow}/$variant/reports/scan_chains.txt}
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
build=$(dirname "${SRD_BUILD:-build/flow}")/scan_shift
threads=4
start=$(date +%s)

fail() {
  echo "scan_shift: $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Check the tools and the chain listing
for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is missing"
done
[ -f "$listing" ] || fail "chain listing $listing is missing"
mkdir -p "$build"

# Write the netlist from the database, or take the one given
if [ $# -ge 1 ]; then
  netlist=$1
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
  work=$build/sim_$(basename "$netlist" .v)
  echo "simulating the given netlist $netlist"
else
  [ -f "$database" ] || fail "database $database is missing"
  netlist=$build/srd_scan.v
  work=$build/sim
  echo "writing the netlist of $database"
  rm -f "$netlist"
  if ! SCAN_DATABASE=$database SCAN_NETLIST=$netlist timeout 600 \
      openroad -no_init -threads $threads -exit flow/scripts/write_scan_netlist.tcl > "$build/write_netlist.log" 2>&1 \
      || [ ! -f "$netlist" ]; then
    fail "the netlist was not written, see $build/write_netlist.log"
  fi
  echo "wrote $netlist after $(elapsed)"
fi
rm -rf "$work"
mkdir -p "$work"

# Read the chain lengths from the listing
# Each line holds a chain, a position and an instance, so a chain's length is
# its line count, and its positions must run from 0 without a gap.
lengths=$(awk '
  /^#/ || NF < 3 { next }
  { count[$1]++; if ($2 + 1 > last[$1]) last[$1] = $2 + 1 }
  END {
    for (chain in count) {
      if (count[chain] != last[chain]) {
        printf "chain %s lists %d flops at positions up to %d\n", chain, count[chain], last[chain] - 1 > "/dev/stderr"
        exit 1
      }
      printf "+chain%d=%d ", chain, count[chain]
    }
  }' "$listing") || fail "chain listing $listing is not consistent"
chains=$(echo "$lengths" | wc -w)
last_output=$(grep -m 1 -oE 'output \[[0-9]+:0\] scan_out;' "$netlist" | grep -oE '[0-9]+' | head -n 1)
[ -n "$last_output" ] || fail "netlist $netlist has no scan_out bus"
[ "$chains" -eq $((last_output + 1)) ] || fail "chain listing $listing holds $chains chains for $((last_output + 1)) scan outputs"
echo "read $chains chains from $listing"

# List the cell types of the netlist
cells=$(grep -E '^ [A-Za-z_][A-Za-z0-9_]* ' "$netlist" | awk '{ print $1 }' | grep -vxE 'input|output|inout|wire|assign' | sort -u)
logic_cells=$(echo "$cells" | grep -vE '^(ICG|fakeram)')
gate_cells=$(echo "$cells" | grep -E '^ICG' || true)

# Build the logic cells' models from the Liberty functions
# The clock gates have no function in Liberty, so they take the bench's model
# under each of their own names.
echo "building models of $(echo "$cells" | wc -l) cell types"
{
  for library in "$library_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib*; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "select $(echo $logic_cells)"
  echo "opt -purge"
  echo "check -assert"
  echo "write_verilog -noattr -selected $work/cells.v"
} > "$work/cells.ys"
timeout 300 yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/cells.log"
for cell in $logic_cells; do
  grep -q "^module $cell(" "$work/cells.v" || fail "Liberty has no model of $cell"
done
models="$work/cells.v"
for cell in $gate_cells; do
  sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" tb/models/ICGx1_ASAP7_75t_R.v > "$work/$cell.v"
  models="$models $work/$cell.v"
done

# Build the simulation
# The C++ is compiled without optimization, because the shift itself takes
# well under a second and the compile time grows with the level.
echo "building the simulation with Verilator in $work"
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
    --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift -j $threads \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/scan_shift/scan_shift_tb.sv tests/scan_shift/fakeram_stubs.v $models "$netlist" \
    > "$work/build.log" 2>&1; then
  fail "Verilator could not build the simulation, see $work/build.log"
fi
echo "built the simulation after $(elapsed)"

# Shift every chain from random starting contents
# Verilator's closing report stays in the log, so the summary is the last line.
timeout 600 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 $lengths > "$work/shift.log" 2>&1
status=$?
grep -v '^- ' "$work/shift.log"
summary=$(grep -E '^scan_shift: [0-9]+ passed, [0-9]+ failed$' "$work/shift.log" | tail -n 1)
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/shift.log"
[ -n "$summary" ] || fail "the simulation printed no summary, see $work/shift.log"
echo "$summary" | grep -qE ' [1-9][0-9]* passed, 0 failed$'
