#!/bin/sh
# Short cases and the abort sweep at every LANES value

set -eu
cd "$(dirname "$0")/.."

# Take the sources, the bench and the first clock from design.json
if [ ! -f design.json ]; then
  echo "design.json is missing" >&2
  exit 1
fi
sources=$(python3 -c '
import json, glob
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
files += [path for path in sorted(glob.glob("tb/models/*.v")) if path not in files]
print(" ".join(files))
')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
passed=0
failed=0
for lanes in 3 4 5; do
  folder=build/lanes$lanes

  # Build the bench at this LANES value
  echo "building the bench at LANES = $lanes in $folder"
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DSRD_LANES="$lanes" --top-module "$top" --Mdir "$folder/obj" -o bench \
      -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $sources > "$folder/build.log" 2>&1; then
    echo "LANES = $lanes: the bench does not build, see $folder/build.log"
    status=1
    failed=$((failed + 1))
    continue
  fi

  # Run the short cases and the abort sweep, and read each verdict from the last line
  for test in short abort_end; do
    echo "running $test at LANES = $lanes"
    "$folder/obj/bench" +test="$test" +period_ns="$period" > "$folder/$test.log" 2>&1 || true
    verdict=$(grep -v '^- ' "$folder/$test.log" | grep -v '^FIGURE ' | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$folder/$test.log"; then
      echo "LANES = $lanes: $test passes"
      passed=$((passed + 1))
    else
      grep -m 5 "ERROR" "$folder/$test.log" || true
      echo "LANES = $lanes: $test fails, see $folder/$test.log"
      status=1
      failed=$((failed + 1))
    fi
  done
done

echo "lanes: $passed passed, $failed failed"
exit $status
