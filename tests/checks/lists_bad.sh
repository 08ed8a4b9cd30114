#!/usr/bin/env bash
# The platform list check, on committed lists and platform copies that it must reject
#
# tests/checks/lists_bad.sh [SCRATCH], from the project's root. PLATFORM_COPY names another set-up
# output than build/platform/ihp-sg13g2.
set -u
cd "$(dirname "$0")/../.."
scratch=${1:-build/checks/lists}
platform=${PLATFORM_COPY:-build/platform/ihp-sg13g2}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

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

check() {
  python3 scripts/platform_lists.py --check --platform "$1" --lists "$2"
}

# Committed lists
for case in good altered missing stale; do
  cp -r flow/lists "$scratch/$case"
done
sed -i '/^sg13g2_slgcp_1$/d' "$scratch/altered/dont_use.txt"
rm "$scratch/missing/hold_cells.txt"
head -n 1 flow/lists/dont_use.txt > "$scratch/stale/route_rules.txt"

expect good 0 "LISTS PASS: [0-9]+ lists" check "$platform" "$scratch/good"
expect altered 1 "FAIL dont_use.txt differs from a fresh one" check "$platform" "$scratch/altered"
grep -q -- "^    +sg13g2_slgcp_1$" "$scratch/altered.log" || { echo "FAIL altered: the diff does not show the removed cell"; failed=$((failed + 1)); }
expect missing 1 "FAIL hold_cells.txt is missing" check "$platform" "$scratch/missing"
expect stale 1 "FAIL route_rules.txt is committed, but the set-up no longer writes it" check "$platform" "$scratch/stale"

# Set-up output
cp -a "$platform" "$scratch/with_folder"
mkdir "$scratch/with_folder/lib_patched"
cp -a "$platform" "$scratch/with_link"
ln -s "$PWD/README.md" "$scratch/with_link/notes.md"
expect no_platform 2 "no platform copy" check "$scratch/none" flow/lists
expect with_folder 2 "wrote a folder lib_patched" check "$scratch/with_folder" flow/lists
expect with_link 2 "notes.md links to .*, outside the stock platform" check "$scratch/with_link" flow/lists

echo "$failed failed"
[ "$failed" -eq 0 ]
