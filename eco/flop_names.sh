#!/usr/bin/env bash
set -euo pipefail

usage="usage: eco/flop_names.sh BASE_NETLIST ECO_NETLIST"
base=${1:?$usage}
eco=${2:?$usage}

# Flop instance names, as synthesis writes them after renaming each register to its net
flops() {
  awk '$1 ~ /^sg13g2_(s?df|dl[hl])/ { name = $2; sub(/^\\/, "", name); print name }' "$1" | sort
}

base_flops=$(flops "$base")
eco_flops=$(flops "$eco")
if [ -z "$base_flops" ] || [ -z "$eco_flops" ]; then
  echo "no flops found in $base or $eco" >&2
  exit 1
fi

missing=$(comm -23 <(echo "$base_flops") <(echo "$eco_flops"))
added=$(comm -13 <(echo "$base_flops") <(echo "$eco_flops"))
echo "base flops $(echo "$base_flops" | wc -l), revision flops $(echo "$eco_flops" | wc -l)"
echo "new flops:"
echo "${added:-  none}" | sed 's/^/  /'
if [ -n "$missing" ]; then
  echo "base flops missing or renamed:"
  echo "$missing" | sed 's/^/  /'
  exit 1
fi
echo "every base flop keeps its name"
