#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

runs=(workload idle backpressure latency core_reset reg_reset misframe budget_edge budget_zero precincts short_flush budget_probes
      status_pairs flush_paused hull_points hull_kept)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

out=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cases=${BENCH_CASES:-tests/cases}
mkdir -p $out

# BUILD
# The kit's clock gate model (a UDP latch) builds in Verilator, so no own model is needed.
verilator --binary --timing -j 0 -Wno-fatal \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module violin_rc_tb --Mdir $out/obj \
  rtl/*.sv tb/*.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $cells/sg13g2_udp.v \
  $cells/sg13g2_stdcell.v \
  > $out/build.log 2>&1 || { tail -40 $out/build.log; echo "bench build failed, see $out/build.log"; exit 1; }

# RUNS
failed=0
printf '%-14s %-6s %7s\n' run result seconds
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s%N)
  status=0
  timeout 600 $out/obj/Vviolin_rc_tb +test=$run +cases=$cases +period_ns=7.5 > $log 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator's own closing lines start with "- " and are not the bench's
  last=$(grep -v '^- ' $log | tail -1 || true)
  result=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
    result=PASS
  else
    failed=1
  fi
  printf '%-14s %-6s %5d.%01d\n' $run $result $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
done

exit $failed
