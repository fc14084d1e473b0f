#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: eco/bench.sh base|eco_a|eco_b [RUN...]"
revision=${1:?$usage}
shift

eco_a_runs=(eco_a_short_off eco_a_short_on eco_a_off_hull eco_a_zero_on)
eco_b_runs=(eco_b_count eco_b_saturate)

# Base runs as design.json and the base's [[extra_bench]] list them
base_runs=($(python3 -c '
import json, tomllib
arguments = json.load(open("design.json"))["bench"]["plusargs"]
for bench in tomllib.load(open("signoff/violin_rc.toml", "rb")).get("extra_bench", []):
    arguments += bench["plusargs"]
for argument in arguments:
    print(argument.split("=", 1)[1])
'))

case $revision in
  base)  runs=("${base_runs[@]}") ;;
  eco_a) runs=("${base_runs[@]}" "${eco_a_runs[@]}") ;;
  eco_b) runs=("${base_runs[@]}" "${eco_a_runs[@]}" "${eco_b_runs[@]}") ;;
  *)     echo "$usage" >&2; exit 2 ;;
esac
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# SOURCES
# RTL_FROM swaps in another RTL folder after the patches, for example the frozen rtl/ under the
# ECO testbench, and ECO_OUT moves the build.
out=${ECO_OUT:-build/eco/$revision}
eco/apply.sh "$revision" "$out"
if [ -n "${RTL_FROM:-}" ]; then
  rm -rf "$out/rtl"
  cp -r "$RTL_FROM" "$out/rtl"
  echo "RTL from $RTL_FROM"
fi

# CASES
# A base run whose expectations the revision changes takes them from tests/cases/REVISION_RUN.
cases=$out/cases
rm -rf "$cases"
mkdir -p "$cases"
for run in "${runs[@]}"; do
  folder=tests/cases/$run
  if [ -d "tests/cases/${revision}_$run" ]; then
    folder=tests/cases/${revision}_$run
  fi
  if [ ! -d "$folder" ]; then
    echo "no case folder $folder" >&2
    exit 1
  fi
  ln -s "$root/$folder" "$cases/$run"
done

# BUILD
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
verilator --binary --timing -j 4 -Wno-fatal \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module violin_rc_tb --Mdir "$out/obj" \
  "$out"/rtl/*.sv "$out"/tb/*.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_udp.v \
  $cells/sg13g2_stdcell.v \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "bench build failed, see $out/build.log"; exit 1; }

# RUNS
failed=0
printf '%-16s %-24s %-6s %7s\n' run case result seconds
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s%N)
  status=0
  timeout 600 "$out/obj/Vviolin_rc_tb" +test=$run +cases=$cases +period_ns=7.5 > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1 || true)
  result=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=PASS
  else
    failed=1
  fi
  printf '%-16s %-24s %-6s %5d.%01d\n' $run "$(basename "$(readlink "$cases/$run")")" $result \
    $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
done

exit $failed
