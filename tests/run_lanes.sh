#!/bin/sh
# Short cases, the abort sweep and the reset status runs at every LANES value

set -eu
cd "$(dirname "$0")/.."

# Take the sources, the benches and the first clock from design.json and srd.toml
for file in design.json signoff/srd.toml; do
  if [ ! -f "$file" ]; then
    echo "$file is missing" >&2
    exit 1
  fi
done
bench_list() {
  python3 - "$1" <<'PY'
import glob, json, sys, tomllib
design = json.load(open("design.json"))
models = sorted(glob.glob("tb/models/*.v"))
if sys.argv[1] == "main":
    bench = design["bench"]
    runs = ["+test=short", "+test=abort_end"]
else:
    extra = tomllib.load(open("signoff/srd.toml", "rb")).get("extra_bench", [])
    if len(extra) != 1:
        sys.exit(f"signoff/srd.toml has {len(extra)} extra benches, expected 1")
    bench = extra[0]
    runs = bench["plusargs"]
files = design["files"] + bench["files"]
files += [path for path in models if path not in files]
print(bench["top"])
print(" ".join(runs))
print(" ".join(files))
PY
}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
passed=0
failed=0
for lanes in 3 4 5; do
  for bench in main reset; do
    folder=build/lanes$lanes/$bench
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! bench_list "$bench" > "$folder/list.txt"; then
      echo "the $bench bench's files could not be read"
      status=1
      failed=$((failed + 1))
      continue
    fi
    top=$(sed -n 1p "$folder/list.txt")
    runs=$(sed -n 2p "$folder/list.txt")
    sources=$(sed -n 3p "$folder/list.txt")

    # Build the bench at this LANES value
    echo "building $top at LANES = $lanes in $folder"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DSRD_LANES="$lanes" --top-module "$top" --Mdir "$folder/obj" -o bench \
        -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $sources > "$folder/build.log" 2>&1; then
      echo "LANES = $lanes: $top does not build, see $folder/build.log"
      status=1
      failed=$((failed + 1))
      continue
    fi

    # Run each test, and read its verdict from the last line
    for run in $runs; do
      test=${run#+test=}
      echo "running $test at LANES = $lanes"
      "$folder/obj/bench" "$run" +period_ns="$period" > "$folder/$test.log" 2>&1 || true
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
done

echo "lanes: $passed passed, $failed failed"
exit $status
