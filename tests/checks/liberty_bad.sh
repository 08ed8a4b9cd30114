#!/usr/bin/env bash
# The Liberty check on models that it must reject
#
# tests/checks/liberty_bad.sh [SCRATCH], from the project's root, after make views. VIEWS_DIR names
# other built views than build/pet_trainer/views. Exits 0 only when every bad model was rejected.
set -u
cd "$(dirname "$0")/../.."
scratch=${1:-build/checks/liberty}
views=${VIEWS_DIR:-build/pet_trainer/views}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

for name in pet_trainer.v pet_trainer_slow.lib pet_trainer_slow.spef pet_trainer_typ.lib; do
  if [ ! -f "$views/$name" ]; then
    echo "FAIL inputs: $views/$name is missing; set VIEWS_DIR"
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

check() {
  python3 scripts/check_liberty.py --views "$views" --corners slow --scratch "$scratch/flat" "$@"
}

# edit KIND OUT: a copy of the slow model in which the first pin with setup and hold arcs on clk has
# its setup arc moved by 0.5 ns (shifted) or its hold arc left out (dropped); prints the pin's name
edit() {
  python3 - "$views/pet_trainer_slow.lib" "$2" "$1" <<'PYTHON'
import re, sys
source, target, kind = sys.argv[1:]
text = open(source).read()
timing = re.compile(r'\n      timing\(\) \{\n.*?\n      \}', re.S)
for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n.*?\n    \}', text, re.S):
    groups = {}
    for group in timing.finditer(text, pin.start(), pin.end()):
        kind_type = re.search(r'timing_type : (\w+);', group.group()).group(1)
        if 'related_pin : "clk";' in group.group():
            groups[kind_type] = group
    if "setup_rising" in groups and "hold_rising" in groups:
        break
else:
    sys.exit("no pin with setup and hold arcs on clk")
if kind == "shifted":
    value = re.compile(r'values\("([-0-9.]+)"\)').search(text, groups["setup_rising"].start())
    text = text[:value.start(1)] + f"{float(value.group(1)) + 0.5:.5f}" + text[value.end(1):]
else:
    text = text[:groups["hold_rising"].start()] + text[groups["hold_rising"].end():]
open(target, "w").write(text)
print(pin.group(1))
PYTHON
}

# The built model
expect built 0 "LIBERTY PASS: [1-9][0-9]* arcs at slow" check

# One setup arc 0.5 ns off: exactly that arc is outside
pin=$(edit shifted "$scratch/shifted.lib") || { echo "FAIL shifted: the model could not be edited"; exit 1; }
pattern=$(printf '%s' "$pin" | sed 's/[][]/\\&/g')
expect shifted 1 "LIBERTY FAIL: 1 arcs at slow outside" check --model "slow=$scratch/shifted.lib"
if [ "$(grep -c ' OUTSIDE$' "$scratch/shifted.log")" != 1 ] \
   || ! grep -qE "^slow +setup +$pattern .*OUTSIDE$" "$scratch/shifted.log"; then
  echo "FAIL shifted: the arc outside is not the setup arc of $pin; see $scratch/shifted.log"
  failed=$((failed + 1))
fi

# A hold arc missing from the model: its flat figures find no match
pin=$(edit dropped "$scratch/dropped.lib") || { echo "FAIL dropped: the model could not be edited"; exit 1; }
pattern=$(printf '%s' "$pin" | sed 's/[][]/\\&/g')
expect dropped 1 "LIBERTY FAIL: .*unmatched" check --model "slow=$scratch/dropped.lib"
grep -qE "^slow +hold +$pattern .*UNMATCHED$" "$scratch/dropped.log" \
  || { echo "FAIL dropped: the hold arcs of $pin are not reported unmatched"; failed=$((failed + 1)); }

# A loaded net left out of the SPEF stops the flat timing, although drivers without loads are passed
# over
mkdir -p "$scratch/views"
ln -s "$(realpath "$views/pet_trainer.v")" "$(realpath "$views/pet_trainer_slow.lib")" "$scratch/views/"
awk -v name=clknet_leaf_0_clk '
  $1 ~ /^\*[0-9]+$/ && $2 == name && !id { id = $1 }
  $1 == "*D_NET" && $2 == id { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }' "$views/pet_trainer_slow.spef" > "$scratch/views/pet_trainer_slow.spef"
expect dropped_net 1 "Error: driver clkbuf_leaf_0_clk/X has loads but no parasitics" \
  python3 scripts/check_liberty.py --views "$scratch/views" --corners slow --scratch "$scratch/flat"
rm -rf "$scratch/views"

# Inputs that stop the check before any timing
expect missing 1 "LIBERTY FAIL: missing .*none.lib" check --model "slow=$scratch/none.lib"
expect wrong_corner 1 "made at 1.2 V and 25.0 C, where the slow corner is 1.08 V and 125.0 C" \
  check --model "slow=$views/pet_trainer_typ.lib"
printf 'library (empty) {\n' > "$scratch/truncated.lib"
expect truncated 1 "ends inside a statement" check --model "slow=$scratch/truncated.lib"

echo "$failed failed"
[ "$failed" -eq 0 ]
