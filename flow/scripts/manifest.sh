#!/bin/bash
# Hand-off manifest

set -euo pipefail
folder=$1
shift
manifest=$folder/MANIFEST.txt

# Describe one file by its name
describe() {
  case $1 in
    srd.gds) echo "- - layout stream, fill and taps included" ;;
    srd.lef) echo "- - abstract: die outline, signal and supply pins, obstructions" ;;
    srd_*_*.sdc)
      local stem=${1%.sdc}
      local corner=${stem##*_}
      local mode=${stem#srd_}
      mode=${mode%_*}
      echo "$corner $mode constraints, port budgets resolved at the $corner corner" ;;
    srd_*.lib)
      local corner=${1#srd_}
      corner=${corner%.lib}
      echo "$corner func timing model (Liberty), without input drivers" ;;
    srd.v) echo "- - netlist without supply pins, fill and taps" ;;
    srd_power.v) echo "- - netlist with supply pins and every physical cell" ;;
    srd.spef) echo "- - extracted parasitics of the routed design" ;;
    clock_*.txt)
      local corner=${1#clock_}
      corner=${corner%.txt}
      echo "$corner - clock insertion delay and skew of clk_ch and clk_fab" ;;
    *) return 1 ;;
  esac
}

# List every file with its corner, mode and checksum
{
  printf '# Hand-off views of srd\n'
  printf '# corner: slow is SS 0.63 V 100 C, fast is FF; - where a file holds no corner or mode\n\n'
  printf '%-20s %-6s %-6s %-16s %s\n' file corner mode sha256 content
  for name in "$@"; do
    if [ ! -s "$folder/$name" ]; then
      echo "manifest: $folder/$name is missing or empty" >&2
      exit 1
    fi
    read -r corner mode content < <(describe "$name") || { echo "manifest: no description of $name" >&2; exit 1; }
    sum=$(sha256sum "$folder/$name" | cut -c1-16)
    printf '%-20s %-6s %-6s %-16s %s\n' "$name" "$corner" "$mode" "$sum" "$content"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
cat "$manifest"
