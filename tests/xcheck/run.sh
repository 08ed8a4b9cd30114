#!/usr/bin/env bash
# Four-state reset check of pet_trainer in Icarus Verilog, which prints PASS or FAIL
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Kit models are read in place
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Icarus skips the RTL's concurrent assertions, which the Verilator testbench checks
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s pet_xcheck_tb -o "$work/xcheck.vvp" \
  rtl/*.sv "${models[@]}" tests/xcheck/pet_xcheck_tb.sv > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path" "$work/build.log"
  fail "iverilog exited with $status"
fi

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "UNKNOWN|XCHECK|ERROR|rror" "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^XCHECK PASS" "$work/run.log" || fail "no XCHECK PASS line"
echo PASS
