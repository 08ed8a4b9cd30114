#!/usr/bin/env bash
# Landing test: model, vectors, bench and mutants, four-state check, and the flow through scan stitching
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log=build/ci
mkdir -p "$log"
rm -f "$log"/*.result

# The flow keeps its own 8 threads, and the function checks take the cores it leaves on a 15-core runner.
function_cores=${FUNCTION_CORES:-6}
steps=(function model vectors xcheck place lists early place-checks scan scan-checks floorplan)

# Each step leaves a result file, so that steps in the background are counted like the others
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" > "$log/$name.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
      tail -n 25 "$log/$name.log" | sed 's/^/    /'
    } > "$log/$name.result"
  fi
  cat "$log/$name.result"
}

not_run() {
  echo "FAIL $1 (not run: $2)" | tee "$log/$1.result"
}

# signoff ends with SIGNOFF PARTIAL or OPEN on success; anything else fails the step
verdict() {
  local name=$1
  shift
  "$@" > "$log/$name.verdict" 2>&1
  local code=$?
  cat "$log/$name.verdict"
  [ $code -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log/$name.verdict"
}

# Checks beside the flow
step function verdict function signoff run signoff/pet_trainer.toml --only lock,design,bench,coverage,mutants \
  -j "$function_cores" --out "$log/function" &
{
  step model make -s model-test
  step vectors make -s check-vectors
  step xcheck make -s xcheck
} &

# Flow
# The early sign-off and the closing checks of placement read only the placed database, so they run
# while the scan chains are stitched. The stages publish their databases before the closing checks
# (STAGE_CHECKS=apart), and the checks of the stitched database run beside the floorplan check.
step place env PLACE_RECORD_ROUTE=0 STAGE_CHECKS=apart make -s place
step lists make -s check-lists
if grep -q '^pass' "$log/place.result"; then
  step early verdict early signoff run signoff/pet_trainer.toml --early build/pet_trainer/4_place.odb -j 2 \
    --out "$log/early" &
  step place-checks make -s check-place &
  step scan env STAGE_CHECKS=apart make -s scan
  if grep -q '^pass' "$log/scan.result"; then
    step scan-checks make -s check-scan &
    step floorplan make -s check-floorplan
  else
    not_run scan-checks "scan failed"
    not_run floorplan "scan failed"
  fi
else
  for name in early place-checks scan scan-checks floorplan; do
    not_run $name "place failed"
  done
fi
wait

# Summary
passed=0
failures=()
for name in "${steps[@]}"; do
  if grep -q '^pass' "$log/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
[ ${#failures[@]} -gt 0 ] && echo "failed: ${failures[*]}"
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
