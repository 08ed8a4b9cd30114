#!/usr/bin/env bash
# Each own layout and margin check, run on a bad input that it must reject
#
# tests/checks/selftest.sh [SCRATCH], from the project's root. ROUTED_ODB (a routed database after
# the ECO), GRT_ODB (a global-route database), IR_DIR (a sign-off ir folder), EM_ODB (the database
# of that IR run), SPEF_DIR (a sign-off parasitics folder of ROUTED_ODB), VIEWS_DIR (the views
# built from it), and FLOORPLAN_ODB, PLACED_ODB and SCAN_ODB (one run's floorplan, placed and
# stitched databases) name other inputs than those of build/.
set -u
cd "$(dirname "$0")/../.."
scratch=${1:-build/checks}
routed_odb=${ROUTED_ODB:-build/pet_trainer/6_final.odb}
ir_dir=${IR_DIR:-build/signoff/pet_trainer/ir}
em_odb=${EM_ODB:-build/pet_trainer/6_final.odb}
spef_dir=${SPEF_DIR:-build/signoff/pet_trainer/parasitics}
views_dir=${VIEWS_DIR:-build/pet_trainer/views}
mkdir -p "$scratch"
failed=0

# expect NAME CODE PATTERN COMMAND...: the exit code must be CODE and the output must hold PATTERN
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

# GDS
python3 tests/checks/make_gds.py "$scratch/gds" > /dev/null
expect gds_clean 0 "LAYERS PASS" python3 scripts/check_layers.py "$scratch/gds/clean.gds"
for case in tm2_box_in_leaf tm2_text_only tm2_datatype_99 tm2_unplaced_cell tm2_wide_lines; do
  expect "gds_$case" 1 "TopMetal2 shapes or texts in the GDS" python3 scripts/check_layers.py "$scratch/gds/$case.gds"
done
expect gds_missing 1 "is missing" python3 scripts/check_layers.py "$scratch/gds/none.gds"

# Routed database
expect odb_base 0 "LAYERS PASS" python3 scripts/check_layers.py --odb "$routed_odb"
declare -A message=([metal1_wire]="is routed on Metal1" [via1_off_pin]="on none of its Metal1 pins"
                    [supply_tm1]="supply net VDDX .* on TopMetal1")
for case in metal1_wire via1_off_pin supply_tm1; do
  openroad -python -no_init -exit tests/checks/bad_odb.py "$routed_odb" "$scratch/$case.odb" "$case" \
    > "$scratch/make_$case.log" 2>&1
  expect "odb_$case" 1 "${message[$case]}" python3 scripts/check_layers.py --odb "$scratch/$case.odb"
done

# Stage margins
python3 tests/checks/make_margins.py "$scratch/margins" > /dev/null
expect margins_good 0 "MARGINS PASS" python3 scripts/margin_table.py "$scratch/margins/good" \
  --pending "$scratch/margins/good/pending" --rst "$scratch/margins/good/table.rst"
declare -A reason=([missing_cts]="margin_cts.txt is missing" [unparsable_grt]="is not a number"
                   [extra_field]="are expected" [missed_route]="margin_route is not in the pending list"
                   [low_margin_cts]="where 6% is required" [relaxed_period]="where clk is 7.14 ns"
                   [no_margin_place]="no margin given" [fast_corner]="corner=fast"
                   [missed_grt]="margin_grt is not in the pending list" [fast_corner_grt]="corner=fast")
for case in "${!reason[@]}"; do
  expect "margins_$case" 1 "${reason[$case]}" python3 scripts/margin_table.py "$scratch/margins/$case" \
    --pending "$scratch/margins/$case/pending"
done

# Electromigration: the real currents, then one via's current raised and one line spoilt
expect em_base 0 "EM PASS" python3 scripts/check_em.py "$ir_dir" --odb "$em_odb"
python3 tests/checks/scale_currents.py "$ir_dir" "$scratch/em_via" --worst-via 1000 > /dev/null
expect em_via 1 "EM FAIL: .* [1-9][0-9]* over the limit" python3 scripts/check_em.py "$scratch/em_via" --odb "$em_odb"
python3 tests/checks/scale_currents.py "$ir_dir" "$scratch/em_garbled" --garble > /dev/null
expect em_garbled 1 "not read" python3 scripts/check_em.py "$scratch/em_garbled" --odb "$em_odb"
mkdir -p "$scratch/em_half" && cp "$ir_dir/VDD.current.csv" "$scratch/em_half/"
expect em_missing_vss 1 "VSS.current.csv is missing" python3 scripts/check_em.py "$scratch/em_half" --odb "$em_odb"

# RC correlation: the global route against the final layout, whose ECO cells the global route never saw
grt_odb=${GRT_ODB:-build/pet_trainer/5_grt.odb}
expect rc_other_netlist 2 "not the same netlist" python3 scripts/correlate_rc.py --grt "$grt_odb" \
  --routed "$routed_odb" --work "$scratch/rc_other_netlist" --threads 2

# Tie cells: a tie over the limit at the floorplan, and a buffer on a tie net after it
floorplan_odb=${FLOORPLAN_ODB:-build/pet_trainer/2_floorplan.odb}
placed_odb=${PLACED_ODB:-build/pet_trainer/4_place.odb}
scan_odb=${SCAN_ODB:-build/pet_trainer/4_scan.odb}
BAD_CASE=overloaded GOOD_ODB="$floorplan_odb" BAD_ODB="$scratch/ties_overloaded.odb" \
  openroad -exit -no_init tests/checks/bad_ties.tcl > "$scratch/make_ties_overloaded.log" 2>&1
expect ties_overloaded 1 "FAIL: floorplan: [0-9]+ tie problems, such as .* more than 8" \
  env FLOORPLAN_ODB="$scratch/ties_overloaded.odb" PLACED_ODB="$placed_odb" SCAN_ODB="$scan_odb" \
  openroad -exit -no_init scripts/check_floorplan.tcl
BAD_CASE=buffered GOOD_ODB="$scan_odb" BAD_ODB="$scratch/ties_buffered.odb" \
  openroad -exit -no_init tests/checks/bad_ties.tcl > "$scratch/make_ties_buffered.log" 2>&1
expect ties_buffered 1 "FAIL: ties_buffered: 1 pins tied that the floorplan did not tie, such as tie_buffer/A" \
  env FLOORPLAN_ODB="$floorplan_odb" PLACED_ODB="$placed_odb" SCAN_ODB="$scratch/ties_buffered.odb" \
  openroad -exit -no_init scripts/check_floorplan.tcl

# Platform lists, clock report and Liberty model, each with its own set of bad inputs
run_cases() {
  local script=$1
  shift
  if env "$@" bash tests/checks/$script.sh "$scratch/$script" > "$scratch/$script.log" 2>&1; then
    echo "ok $script"
  else
    echo "MISS $script: see $scratch/$script.log"
    failed=$((failed + 1))
  fi
}
run_cases lists_bad
run_cases clock_slew_bad ROUTED_ODB="$routed_odb" SPEF_DIR="$spef_dir"
run_cases liberty_bad VIEWS_DIR="$views_dir"

echo "$failed failed"
[ "$failed" -eq 0 ]
