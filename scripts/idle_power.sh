#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
flow_build=${FLOW_BUILD:-build/flow}
out=${POWER_DIR:-build/gls/power}
threads=${THREADS:-4}
# The target is set at the slow corner (1.08 V, 125 C)
corner=${POWER_CORNER:-slow}
limit=0.15
min_annotated=${POWER_MIN_ANNOTATED:-0.95}
time_limit=${POWER_TIMEOUT:-3600}

# Every exit other than a pass ends with the verdict line, also one from inside a command substitution
verdict_shown=0
trap '[ $? -eq 0 ] || [ $verdict_shown -eq 1 ] || echo "IDLE_POWER FAIL"' EXIT

fail() {
  echo "idle_power: $*" >&2
  exit 1
}

for tool in verilator yosys openroad python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Runs the bench once. A run that fails or stops gives no activity worth measuring.
simulate() {
  local run=$1 log=$2
  shift 2
  local status=0
  timeout "$time_limit" "$out/obj/Vactivity_window" +test=$run +cases="$cases" "$@" +period_ns=7.5 \
    > "$log" 2>&1 || status=$?
  [ $status -ne 124 ] || fail "run $run did not finish in $time_limit s"
  [ $status -eq 0 ] || fail "run $run exited with status $status, see $log"
  ! grep -q "^ERROR\|BENCH FAIL\|ACTIVITY FAIL\|%Error" "$log" || fail "run $run reported errors, see $log"
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$1" | tail -1)
  [ -n "$value" ] || fail "no FIGURE $2 in $1"
  echo "$value"
}

# INPUTS
# Parasitics are the views stage's extraction. POWER_SPEF=estimate takes the placement estimate instead, which is
# only for work on a database that has not been routed, and is stated in the result.
database=${POWER_DB:-$flow_build/finish/violin_rc.odb}
spef=${POWER_SPEF:-$flow_build/views/violin_rc_$corner.spef}
[ -f "$database" ] || fail "missing database $database"
if [ "$spef" = "estimate" ]; then
  spef=""
else
  [ -f "$spef" ] || fail "missing parasitics $spef"
fi
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
# An ECO revision runs its own testbench and cases (POWER_TB, POWER_CASES), since its registers differ from the base's
testbench=${POWER_TB:-tb}
cases=${POWER_CASES:-tests/cases}
[ -d "$cases" ] || fail "missing case folder $cases"
bench=("$testbench/segment_buffer_emulator.sv" "$testbench/violin_rc_tb.sv" tests/activity_window.sv)
for file in "$liberty" "${models[@]}" "${bench[@]}" tests/clock_gate_cell.v signoff/violin_rc.toml; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

case "${1:-}" in
  "" | --selftest) ;;
  *) fail "unknown argument $1" ;;
esac

# SELF-TEST
# Takes the dumps of a finished run in POWER_DIR. The check must fail without parasitics, and on an idle dump in
# which no cell that Yosys named (a leading underscore) matches the database, as when Verilator leaves them out.
if [ "${1:-}" = "--selftest" ]; then
  for run in idle workload; do
    [ -f "$out/$run.vcd" ] || fail "no $out/$run.vcd from a finished run"
  done
  root=$out/selftest
  rm -rf "$root"
  mkdir -p "$root"
  sed 's/^\( *\$scope module \)_/\1unmatched_/' "$out/idle.vcd" > "$root/idle_unmatched.vcd"
  caught=0
  status=0
  POWER_SPEF=$root/missing.spef POWER_DIR=$root/spef "$0" > "$root/spef.log" 2>&1 || status=$?
  reason=$(grep -h "^idle_power: missing parasitics" "$root/spef.log" | head -1 || true)
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "missing parasitics: check failed as it must ($reason)"
    caught=$((caught + 1))
  else
    echo "missing parasitics: check did not fail for the fault, see $root/spef.log"
  fi
  status=0
  POWER_VCD_IDLE=$root/idle_unmatched.vcd POWER_VCD_WORKLOAD=$out/workload.vcd POWER_DIR=$root/dump "$0" \
    > "$root/dump.log" 2>&1 || status=$?
  reason=$(grep -h "activity on .* of pins" "$root/dump.log" | head -1 || true)
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "unmatched cells in the idle dump: check failed as it must ($reason)"
    caught=$((caught + 1))
  else
    echo "unmatched cells in the idle dump: check did not fail for the fault, see $root/dump.log"
  fi
  verdict_shown=1
  if [ $caught -eq 2 ]; then
    echo "IDLE_POWER SELFTEST PASS"
    exit 0
  fi
  echo "IDLE_POWER SELFTEST FAIL"
  exit 1
fi

rm -f "$out"/idle.* "$out"/workload.* "$out"/*_full.log

# GIVEN DUMPS
# With POWER_VCD_IDLE and POWER_VCD_WORKLOAD both set, their activity is analysed and nothing is simulated.
if [ -n "${POWER_VCD_IDLE:-}" ] || [ -n "${POWER_VCD_WORKLOAD:-}" ]; then
  [ -f "${POWER_VCD_IDLE:-}" ] || fail "missing idle dump ${POWER_VCD_IDLE:-}"
  [ -f "${POWER_VCD_WORKLOAD:-}" ] || fail "missing workload dump ${POWER_VCD_WORKLOAD:-}"
  idle_vcd=$POWER_VCD_IDLE
  workload_vcd=$POWER_VCD_WORKLOAD
  idle_window=given
  load_window=given
else
  idle_vcd=$out/idle.vcd
  workload_vcd=$out/workload.vcd

  # NETLIST
  # Written from the database unless POWER_NETLIST names one, so that simulation and power analysis see the same
  # cells.
  netlist=${POWER_NETLIST:-}
  if [ -z "$netlist" ]; then
    netlist=$out/violin_rc.v
    rm -f "$netlist"
    POWER_DB=$database POWER_WRITE_NETLIST=$netlist \
      openroad -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl > "$out/netlist.log" 2>&1 \
      || { tail -5 "$out/netlist.log" >&2; fail "no netlist written from $database"; }
  fi
  [ -s "$netlist" ] || fail "missing netlist $netlist"

  # BUILD
  # Yosys names its cells with a leading underscore, which Verilator leaves out of the dump unless told otherwise.
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || fail "cell models not written, see $out/cells.log"
  rm -rf "$out/obj"
  verilator --binary --timing --trace-vcd --trace-underscore -j "$threads" -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module activity_window --Mdir "$out/obj" \
    "${bench[@]}" "$netlist" "$out/cells.v" tests/clock_gate_cell.v "${models[@]}" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; fail "build failed, see $out/build.log"; }

  # WINDOWS
  # The idle window is the bench's own. The workload's is the sign-off configuration's power window if it names one,
  # else the bench's sustained load (load_from_ns to load_to_ns), in which the window is full and updates run.
  simulate idle "$out/idle_full.log"
  grep -q "^BENCH PASS" "$out/idle_full.log" || fail "run idle did not pass, see $out/idle_full.log"
  idle_from=$(figure "$out/idle_full.log" idle_from_ns)
  idle_to=$(figure "$out/idle_full.log" idle_to_ns)

  simulate workload "$out/workload_full.log"
  grep -q "^BENCH PASS" "$out/workload_full.log" || fail "run workload did not pass, see $out/workload_full.log"
  power_window=$(python3 -c 'import tomllib
power = tomllib.load(open("signoff/violin_rc.toml", "rb")).get("power", {})
print(power.get("from_ns", ""), power.get("to_ns", ""))') || fail "signoff/violin_rc.toml not read"
  read -r from_entry to_entry <<< "$power_window"
  from_entry=${from_entry:-load_from_ns}
  to_entry=${to_entry:-load_to_ns}
  [[ $from_entry =~ ^[0-9]+$ ]] || from_entry=$(figure "$out/workload_full.log" "$from_entry")
  [[ $to_entry =~ ^[0-9]+$ ]] || to_entry=$(figure "$out/workload_full.log" "$to_entry")
  [ "$to_entry" -gt "$from_entry" ] || fail "empty workload window $from_entry to $to_entry ns"
  idle_window=$idle_from-$idle_to
  load_window=$from_entry-$to_entry

  # ACTIVITY
  simulate idle "$out/idle.log" +dump="$idle_vcd" +dump_from_ns=$idle_from +dump_to_ns=$idle_to
  grep -q "^ACTIVITY window" "$out/idle.log" || fail "no idle window dumped, see $out/idle.log"
  simulate workload "$out/workload.log" +dump="$workload_vcd" +dump_from_ns=$from_entry +dump_to_ns=$to_entry
  grep -q "^ACTIVITY window" "$out/workload.log" || fail "no workload window dumped, see $out/workload.log"
fi

# POWER
# One session for each run, so that no activity of one run is left on the pins of the other.
for run in idle workload; do
  vcd=${run}_vcd
  POWER_CORNER=$corner POWER_DB=$database POWER_SPEF=$spef POWER_VCD=${!vcd} \
    POWER_SCOPE=activity_window/bench/dut POWER_RESULT=$out/$run.txt \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl > "$out/$run.power.log" 2>&1 \
    || { tail -5 "$out/$run.power.log" >&2; fail "power analysis of $run failed, see $out/$run.power.log"; }
  [ -f "$out/$run.txt" ] || fail "no power result for $run, see $out/$run.power.log"
done

# RESULT
read_result() {
  local value
  value=$(sed -n "s/^$2 \([-+.0-9eE][-+.0-9eE]*\)$/\1/p" "$1")
  [ -n "$value" ] || fail "no $2 in $1"
  echo "$value"
}
idle_cells=$(read_result "$out/idle.txt" cells_mw)
idle_srams=$(read_result "$out/idle.txt" srams_mw)
idle_annotated=$(read_result "$out/idle.txt" annotated)
load_cells=$(read_result "$out/workload.txt" cells_mw)
load_srams=$(read_result "$out/workload.txt" srams_mw)
load_annotated=$(read_result "$out/workload.txt" annotated)
parasitics=$(sed -n 's/^parasitics //p' "$out/workload.txt")

echo "corner $corner, parasitics $parasitics"
printf "%-9s %-18s %11s %11s %10s\n" run window_ns cells_mw srams_mw annotated
printf "%-9s %-18s %11.3f %11.3f %10.4f\n" idle "$idle_window" "$idle_cells" "$idle_srams" "$idle_annotated"
printf "%-9s %-18s %11.3f %11.3f %10.4f\n" workload "$load_window" "$load_cells" "$load_srams" "$load_annotated"

verdict=$(python3 -c '
import sys
idle, load, idle_annotated, load_annotated, limit, least = map(float, sys.argv[1:])
if load <= 0:
    print("FAIL no standard-cell power at full load")
elif min(idle_annotated, load_annotated) < least:
    print("FAIL activity on %.1f%% of pins at the least, %.0f%% needed" % (100 * min(idle_annotated, load_annotated), 100 * least))
else:
    ratio = idle / load
    print("%s ratio %.4f, limit %.2f" % ("PASS" if ratio <= limit else "FAIL", ratio, limit))
' "$idle_cells" "$load_cells" "$idle_annotated" "$load_annotated" "$limit" "$min_annotated")
echo "idle over full load, standard cells: ${verdict#* }"
[[ $verdict == PASS* ]] || exit 1
echo "IDLE_POWER PASS"
