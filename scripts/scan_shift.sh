#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
flow_build=${FLOW_BUILD:-build/flow}
out=${SCAN_DIR:-build/gls/scan}
threads=${THREADS:-4}
time_limit=${SCAN_TIMEOUT:-900}

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN_SHIFT FAIL"
  exit 1
}

for tool in verilator yosys openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# NETLIST
# With SCAN_DB set, the netlist is written from that database.
mkdir -p "$out"
database=${SCAN_DB:-}
if [ -n "$database" ]; then
  [ -f "$database" ] || fail "missing database $database"
  netlist=$out/violin_rc.v
  SCAN_OUT=$out SCAN_DB=$database SCAN_NETLIST=$netlist \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$out/write.log" 2>&1 \
    || { tail -5 "$out/write.log" >&2; fail "no netlist written from $database, see $out/write.log"; }
  [ -f "$netlist" ] || fail "no netlist written from $database"
  unset SCAN_DB
else
  netlist=${SCAN_NETLIST:-$flow_build/finish/violin_rc.v}
  [ -f "$netlist" ] || fail "missing netlist $netlist"
fi

case "${1:-}" in
  "" | --selftest) ;;
  *) fail "unknown argument $1" ;;
esac

# SELF-TEST
# Each fault is put into a copy of the netlist, and the check must fail on every copy, for that fault. A cut or
# swapped scan data link is found by the trace, a scan enable tied low only by the simulation.
if [ "${1:-}" = "--selftest" ]; then
  faults=("cut 3" "swap 2 5" "enable 7")
  expected=("chain 3: the trace from scan_out.3. meets fault_scan_data_tie" "chain 2: scan_out.2. is reached from scan_in.5." \
    "^CHAIN 7 .* FAIL$")
  root=$out/selftest
  rm -rf "$root"
  mkdir -p "$root"
  caught=0
  for index in "${!faults[@]}"; do
    fault=${faults[$index]}
    name=${fault// /_}
    mkdir -p "$root/$name"
    SCAN_OUT=$root/$name SCAN_NETLIST=$netlist SCAN_FAULT="$fault" SCAN_FAULT_NETLIST=$root/$name/violin_rc.v \
      openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$root/$name/fault.log" 2>&1 \
      || true
    [ -f "$root/$name/violin_rc.v" ] || fail "no netlist with fault $fault, see $root/$name/fault.log"
    status=0
    SCAN_DIR=$root/$name/run SCAN_NETLIST=$root/$name/violin_rc.v "$0" > "$root/$name/run.log" 2>&1 || status=$?
    reason=$(grep -h "${expected[$index]}" "$root/$name/run.log" | head -1 || true)
    if [ $status -ne 0 ] && [ -n "$reason" ]; then
      echo "fault $fault: check failed as it must ($reason)"
      caught=$((caught + 1))
    else
      echo "fault $fault: check did not fail for the fault, see $root/$name/run.log"
    fi
  done
  if [ $caught -eq ${#faults[@]} ]; then
    echo "SCAN_SHIFT SELFTEST PASS"
    exit 0
  fi
  echo "SCAN_SHIFT SELFTEST FAIL"
  exit 1
fi

# CHAIN LENGTHS
rm -f "$out/chains.txt"
SCAN_OUT=$out SCAN_NETLIST=$netlist \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1 \
  || { grep -v "WARNING ORD-2011" "$out/trace.log" | tail -5 >&2; fail "chain trace failed, see $out/trace.log"; }
[ -f "$out/chains.txt" ] || fail "chain trace wrote no lengths, see $out/trace.log"
[ "$(wc -l < "$out/chains.txt")" -eq 8 ] || fail "chain trace found $(wc -l < "$out/chains.txt") chains, expected 8"
plusargs=()
while read -r chain clock length inverted; do
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$out/chains.txt"
grep -h "^note:" "$out/trace.log" || true

# CELL MODELS
# Functional models written from the typical Liberty. The SRAMs take the kit's models.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$liberty" "${models[@]}" tests/scan_shift_tb.sv tests/clock_gate_cell.v; do
  [ -f "$file" ] || fail "missing $file"
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models not written, see $out/cells.log"

# BUILD AND RUN
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module scan_shift_tb --Mdir "$out/obj" \
  tests/scan_shift_tb.sv "$netlist" "$out/cells.v" tests/clock_gate_cell.v "${models[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; fail "build failed, see $out/build.log"; }

status=0
timeout "$time_limit" "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "simulation did not finish in $time_limit s"
grep -h "^CHAIN\|^ERROR\|^SCAN_SHIFT" "$out/run.log" | grep -v "^SCAN_SHIFT PASS" || true
[ $status -eq 0 ] || fail "simulation exited with status $status, see $out/run.log"
[ "$(grep -c "^CHAIN [0-7] .* PASS$" "$out/run.log")" -eq 8 ] || fail "not every chain passed, see $out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "SCAN_SHIFT PASS" ] || fail "no SCAN_SHIFT PASS, see $out/run.log"
echo "SCAN_SHIFT PASS"
