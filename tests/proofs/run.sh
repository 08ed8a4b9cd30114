#!/usr/bin/env bash
# Mutant equivalence proofs: each proof and its cover must pass, and the proof with its environment broken must fail
set -u
out=${1:-$(dirname "$0")/../../build/proofs}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$(dirname "$0")"
status=0

command -v sby > /dev/null || { echo "sby not found"; echo FAIL; exit 1; }

run() {
  local proof=$1
  local task=$2
  local expected=$3
  local result
  sby -f -d "$out/${proof}_$task" "$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$out/${proof}_$task.log" | tail -n 1)
  if [ "$result" = "$expected" ]; then
    echo "ok:   $proof $task ${result}"
  else
    echo "FAIL: $proof $task gave ${result:-no result}, expected $expected (log $out/${proof}_$task.log)"
    status=1
  fi
}

for proof in weight_start averager_reset ifft_result_reset; do
  run "$proof" prove PASS
  run "$proof" cover PASS
  run "$proof" bad FAIL
done

[ $status -eq 0 ] && echo PASS || echo FAIL
exit $status
