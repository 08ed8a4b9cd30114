#!/usr/bin/env bash
# The clock report's standalone run, on inputs that it must reject
#
# tests/checks/clock_slew_bad.sh [SCRATCH], from the project's root. ROUTED_ODB (a routed database)
# and SPEF_DIR (a sign-off parasitics folder extracted from it) name other inputs than those of build/.
set -u
cd "$(dirname "$0")/../.."
scratch=${1:-build/checks/clock_slew}
routed_odb=${ROUTED_ODB:-build/pet_trainer/6_final.odb}
spef_dir=${SPEF_DIR:-build/signoff/pet_trainer/parasitics}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

for path in "$routed_odb" "$spef_dir/typ_1p20V_25C.spef"; do
  if [ ! -f "$path" ]; then
    echo "FAIL inputs: $path is missing; set ROUTED_ODB and SPEF_DIR"
    exit 1
  fi
done

expect() {
  local name=$1 code=$2 pattern=$3
  shift 3
  "$@" > "$scratch/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -qE -- "$pattern" "$scratch/$name.log"; then
    echo "ok   $name (exit $got)"
  else
    echo "FAIL $name: exit $got, wanted $code with '$pattern'; see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Typical corner alone
sram_libs=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
libs_typ="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for sram in $sram_libs; do
  libs_typ="$libs_typ $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
done

report() {
  local name=$1
  shift
  env ODB="$routed_odb" SDC=constraints/func.sdc OUT="$scratch/$name.txt" LIBS_TYP="$libs_typ" \
    SPEF_TYP="$spef_dir/typ_1p20V_25C.spef" "$@" \
    openroad -exit -no_init -threads 2 scripts/clock_report.tcl
}

# Inputs that stop the report
expect missing_spef 1 "none.spef is missing" report missing_spef SPEF_TYP="$scratch/none.spef"
[ ! -e "$scratch/missing_spef.txt" ] || { echo "FAIL missing_spef: a report was written"; failed=$((failed + 1)); }
expect unloaded_corner 1 "corner slow is not loaded" report unloaded_corner REPORT_CORNERS=slow
[ ! -e "$scratch/unloaded_corner.txt" ] || { echo "FAIL unloaded_corner: a report was written"; failed=$((failed + 1)); }

# A SPEF whose header names the wrong divider annotates none of the tree's nets
sed '1,20s/^\*DIVIDER .*/*DIVIDER \//' "$spef_dir/typ_1p20V_25C.spef" > "$scratch/divider.spef"
expect wrong_divider 1 "clock nets carry no parasitics at the typ corner" \
  report wrong_divider SPEF_TYP="$scratch/divider.spef"
rm -f "$scratch/divider.spef"

# One leaf net of the register tree left out of the SPEF must be named, although nets that drive no
# pin are passed over
awk -v name=clknet_leaf_0_clk '
  $1 ~ /^\*[0-9]+$/ && $2 == name && !id { id = $1 }
  $1 == "*D_NET" && $2 == id { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }' "$spef_dir/typ_1p20V_25C.spef" > "$scratch/dropped.spef"
expect dropped_net 1 "1 clock nets carry no parasitics at the typ corner, among them clknet_leaf_0_clk$" \
  report dropped_net SPEF_TYP="$scratch/dropped.spef"
rm -f "$scratch/dropped.spef"

# A limit that every clock pin exceeds, so each one must be counted. The verdict counts register
# pins alone, and the SRAM pins must show as over in the report.
expect all_over 1 "CLOCK SLEW FAIL: [0-9]+ clock pins over 0.001 ns" report all_over SLEW_LIMIT_NS=0.001
counted=$(sed -n 's/^CLOCK SLEW FAIL: \([0-9]*\) clock pins.*/\1/p' "$scratch/all_over.log")
if ! awk -v counted="${counted:-0}" '
  !/^#/ {
    for (i = 1; i <= NF; i++) { split($i, pair, "="); field[pair[1]] = pair[2] }
    lines++
    if (field["over"] != field["pins"] || field["sram_over"] != field["sram_pins"] || field["pins"] < 1) bad++
    total += field["pins"]
  }
  END { exit !(lines > 0 && !bad && total == counted) }' "$scratch/all_over.txt" 2> /dev/null; then
  echo "FAIL all_over: the report does not count every clock pin over 0.001 ns; see $scratch/all_over.txt"
  failed=$((failed + 1))
fi

# A limit that no clock pin reaches
expect generous_limit 0 "CLOCK SLEW PASS: no clock pin over 5 ns" report generous_limit SLEW_LIMIT_NS=5

echo "$failed failed"
[ "$failed" -eq 0 ]
