#!/bin/bash
# Hand-off view checks

set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

variant=${FLOW_VARIANT:-base}
build_dir=${SRD_BUILD:-build/flow}
handoff=$build_dir/$variant/handoff
def=$build_dir/$variant/6_final.def
checker=tests/views/check_views.py

command -v python3 > /dev/null || { echo "views: python3 is missing"; exit 1; }

# Check the hand-off folder as built
if [ "${1:-}" != "--self-test" ]; then
  echo "checking the hand-off views in $handoff"
  python3 "$checker" --design "${SRD_DESIGN:-design.json}" --config "${SRD_CONFIG:-signoff/srd.toml}" --handoff "$handoff" --def "$def"
  exit $?
fi

# Damage copies of the views and expect the checker to refuse each
# The copies go to a folder of their own under /tmp, never into the hand-off.
scratch=$(mktemp -d /tmp/srd-views-selftest.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Run the checker on damaged copies and expect the named failure
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  echo "self-test $name"
  if python3 "$checker" --design "${SRD_DESIGN:-design.json}" --config "${SRD_CONFIG:-signoff/srd.toml}" --handoff "$handoff" --def "$def" "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL  $name: the checker passed a damaged view"
    failed=$((failed + 1))
  elif grep -E '^  FAIL' "$scratch/$name.log" | grep -qF -- "$expected"; then
    grep -E '^  FAIL' "$scratch/$name.log" | sed 's/^/    /'
    echo "pass  $name: refused with '$expected'"
    passed=$((passed + 1))
  else
    grep -E '^  FAIL' "$scratch/$name.log" | sed 's/^/    /'
    echo "FAIL  $name: refused, but not with '$expected'"
    failed=$((failed + 1))
  fi
}

for file in srd.lef srd_slow.lib srd_fast.lib; do
  [ -s "$handoff/$file" ] || { echo "views: $handoff/$file is missing"; exit 1; }
done

# Check the undamaged views first, so that a refusal means the damage
echo "self-test undamaged"
if python3 "$checker" --design "${SRD_DESIGN:-design.json}" --config "${SRD_CONFIG:-signoff/srd.toml}" --handoff "$handoff" --def "$def" > "$scratch/undamaged.log" 2>&1; then
  echo "pass  undamaged: $(tail -n 1 "$scratch/undamaged.log")"
  passed=$((passed + 1))
else
  grep -E '^  FAIL' "$scratch/undamaged.log"
  echo "FAIL  undamaged: the views fail as built, so no damage can be shown"
  failed=$((failed + 1))
fi

# Move cap_valid from the west edge 5 um into the die
python3 - "$handoff/srd.lef" "$scratch/moved_pin.lef" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(  PIN cap_valid\n.*?RECT\s+)(\S+)(\s+\S+\s+)(\S+)"
moved, count = re.subn(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + 5:g}{m.group(3)}{float(m.group(4)) + 5:g}",
                       text, count=1, flags=re.S)
if count != 1:
    sys.exit("self-test: no pin cap_valid in the abstract")
open(sys.argv[2], "w").write(moved)
EOF
expect_failure moved_pin "cap_valid is inside the die" --lef "$scratch/moved_pin.lef"

# Remove the setup arc of cap_valid from the slow Liberty
python3 - "$handoff/srd_slow.lib" "$scratch/removed_arc.lib" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
pattern = r'(pin\("cap_valid"\) \{.*?)(      timing\(\) \{\n        related_pin : "clk_ch";\n        timing_type : setup_rising;.*?\n      \}\n)'
removed, count = re.subn(pattern, lambda m: m.group(1), text, count=1, flags=re.S)
if count != 1:
    sys.exit("self-test: no setup arc of cap_valid in the Liberty")
open(sys.argv[2], "w").write(removed)
EOF
expect_failure removed_arc "cap_valid setup_rising to clk_ch" --lib "slow=$scratch/removed_arc.lib"

# Put a rectangle with three corners' worth of numbers into a pin
sed '/^  PIN cap_valid$/,/^  END cap_valid$/s/^    PORT$/    PORT\n        RECT 1 2 3 ;/' "$handoff/srd.lef" > "$scratch/garbled.lef"
expect_failure garbled_lef "cannot parse 'RECT 1 2 3 ;'" --lef "$scratch/garbled.lef"

# Point the checker at a die that does not exist
expect_failure missing_def "is missing" --def "$scratch/none.def"

# Truncate the fast Liberty in the middle of a table
head -c 90000 "$handoff/srd_fast.lib" > "$scratch/truncated.lib"
expect_failure truncated_lib "unexpected end" --lib "fast=$scratch/truncated.lib"

echo "self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
