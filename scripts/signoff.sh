#!/usr/bin/env bash
# Whole sign-off of pet_trainer: the signoff command on the final layout, then the project's own checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
log=build/signoff_own
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log" | sed 's/^/    /'
  fi
}

# SIGNOFF PASS, or OPEN with every failure on the pending list
verdict() {
  signoff run signoff/pet_trainer.toml --record "$@"
}

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_libs() {
  echo $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_$1.lib $srams/RM_IHPSG13_1P_64x64_c2_bm_bist_$1.lib
}
sram_slow=$(sram_libs slow_1p08V_125C)
sram_typ=$(sram_libs typ_1p20V_25C)
sram_fast=$(sram_libs fast_1p32V_m55C)

step signoff verdict
tail -n 3 "$log/signoff.log"
step scan_shift bash scripts/scan_shift.sh build/pet_trainer/6_final.odb
step xcheck bash tests/xcheck/run.sh
step targets env SCAN_ODB=build/pet_trainer/6_final.odb openroad -exit -no_init -threads 8 scripts/check_floorplan.tcl
step layers python3 scripts/check_layers.py build/pet_trainer/6_final.gds --odb build/pet_trainer/6_final.odb
step em python3 scripts/check_em.py build/signoff/pet_trainer/ir --odb build/pet_trainer/6_final.odb
step margins python3 scripts/margin_table.py build/pet_trainer/reports --rst build/signoff_own/margins.rst
step views make -s check-views
step clocks env ODB=build/pet_trainer/6_final.odb SDC=constraints/func.sdc OUT=build/signoff_own/final_clocks.txt \
  LIBS_SLOW="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_slow" \
  LIBS_TYP="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_typ" \
  LIBS_FAST="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_fast" \
  SPEF_SLOW=build/signoff/pet_trainer/parasitics/slow_1p08V_125C.spef \
  SPEF_TYP=build/signoff/pet_trainer/parasitics/typ_1p20V_25C.spef \
  SPEF_FAST=build/signoff/pet_trainer/parasitics/fast_1p32V_m40C.spef \
  openroad -exit -no_init -threads 2 scripts/clock_report.tcl
# --strict: a missed correlation target fails the step (it passed silently up to run E7s while the
# script printed MISSED)
step rc_correlation python3 scripts/correlate_rc.py --strict --grt build/pet_trainer/5_grt.odb \
  --routed build/pet_trainer/5_route.odb

[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
