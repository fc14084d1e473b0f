#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

revision=${1:?usage: eco/synth.sh base|eco_a|eco_b}
out=build/eco/$revision

# The flow's own synthesis on the patched copy, as make synth runs it
eco/apply.sh "$revision" "$out"
mkdir -p "$out/flow/synth"
RTL_FILES="$(ls "$out"/rtl/*.sv | tr '\n' ' ')" FLOW_BUILD=$out/flow THRESHOLDS=${THRESHOLDS:-6} \
  yosys -q -l "$out/flow/synth/synth.log" -c flow/synth.tcl > /dev/null \
  || { tail -40 "$out/flow/synth/synth.log"; exit 1; }
cat "$out/flow/synth/cells.txt"
