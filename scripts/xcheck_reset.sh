#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/xcheck}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "xcheck_reset: FAIL: $*" >&2
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# KIT MODELS
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing kit model $model"
done

# SOURCES
# A file named on the command line replaces the rtl/ file of the same name.
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "missing replacement $replacement"
  [ -f "rtl/$(basename "$replacement")" ] || fail "$replacement replaces no rtl/ file"
done
sources=()
for file in rtl/*.sv; do
  chosen=$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      chosen=$replacement
      echo "xcheck_reset: using $replacement for $file"
    fi
  done
  sources+=("$chosen")
done
for required in violin_rc register_file window block_path packet_path; do
  [ -f "rtl/$required.sv" ] || fail "missing rtl/$required.sv"
done

# COMPILE AND RUN
mkdir -p "$out"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tests/xcheck_tb.sv "${sources[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -40 >&2; fail "compile"; }
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log" >&2; fail "simulation did not finish"; }

grep "^XCHECK" "$out/run.log" || true
grep -q "^XCHECK PASS" "$out/run.log" || fail "control outputs unknown after reset, see $out/run.log"
