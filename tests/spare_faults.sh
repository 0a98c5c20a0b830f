#!/bin/bash
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/spare_faults.sh GOOD.def [FOLDER]"
  exit 1
fi
good=$1
folder=${2:-$(dirname "$0")/../build/spare_faults}
limit=150
: "${FLOW_HOME:?is not set, so the cell LEF cannot be found}"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
lefs="$kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
report="python3 $(dirname "$0")/../flow/spare_report.py"
mkdir -p "$folder" || exit 1
failed=0

# Runs the report on one DEF. The case passes when the exit status is the expected one and the
# output holds the expected message. A bad copy is deleted after its run, its log and report kept.
run_case() {
  local name=$1 def=$2 expect=$3 message=$4
  # shellcheck disable=SC2086
  $report "$def" $limit "$folder/$name.txt" $lefs > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  grep -v '^report ' "$folder/$name.log" | head -6
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"
    failed=1
  fi
  if [ "$def" != "$good" ]; then
    rm -f "$def"
  fi
}

# Copies the good DEF without the components whose names match a pattern (or, with a third
# argument of 1, whose names do not), and with the COMPONENTS count lowered to match.
drop_components() {
  local name=$1 pattern=$2 invert=${3:-0}
  local removed
  removed=$(awk -v pattern="$pattern" -v invert="$invert" '
    /^COMPONENTS / { inside = 1; next }
    /^END COMPONENTS/ { exit }
    inside && $1 == "-" && ($2 ~ pattern) != invert { count++ }
    END { print count + 0 }' "$good")
  awk -v pattern="$pattern" -v invert="$invert" -v removed="$removed" '
    /^COMPONENTS / { inside = 1; print "COMPONENTS " $2 - removed " ;"; next }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && ($2 ~ pattern) != invert { next }
    { print }' "$good" > "$folder/$name.def"
  echo "$name: $removed components removed"
  if [ "$removed" -eq 0 ]; then
    echo "FAULT CASE $name: nothing matches $pattern"
    failed=1
  fi
}

# GOOD DEF
run_case good "$good" 0 "SPARE CELLS PASS"
if [ "$failed" -ne 0 ]; then
  echo "the good DEF does not pass, so the bad copies prove nothing"
  exit 1
fi

# ONE MODULE REMOVED
# The module is the first of the good report's module loss table. The copy must fail with as many
# uncovered logic cells as that table gives.
read -r module loss < <(awk '/^MODULE LOSS/ { inside = 1; next }
  inside && $1 == "module" { getline; print $1, $2; exit }' "$folder/good.txt")
if [ -z "${module:-}" ] || [ "${loss:-0}" -eq 0 ]; then
  echo "FAULT CASE module: no module whose loss leaves a logic cell uncovered"
  failed=1
else
  drop_components module "^spare_${module}_"
  run_case module "$folder/module.def" 1 "logic cells have no "
  uncovered=$(awk '/^logic cells beyond the limit for some kind/ { print $NF }' "$folder/module.txt")
  echo "module $module: $uncovered logic cells uncovered, $loss expected"
  if [ "$uncovered" != "$loss" ]; then
    echo "FAULT CASE module: $uncovered logic cells uncovered where the good report gives $loss"
    failed=1
  fi
fi

# ONE KIND REMOVED FROM ONE MODULE
# The module is the one that holds the first spare in the DEF
first=$(awk '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { exit }
  inside && $2 ~ /^spare_[0-9]+_/ { split($2, part, "_"); print part[2]; exit }' "$good")
drop_components kind "^spare_${first}_nand2_[0-9]+$"
run_case kind "$folder/kind.def" 1 "module $first has no nand2"

# ONE KIND REMOVED FROM EVERY MODULE
drop_components no_delay "^spare_[0-9]+_delay_[0-9]+$"
run_case no_delay "$folder/no_delay.def" 1 "no spare of kind delay"

# NO LOGIC CELL
drop_components no_logic "^spare_" 1
run_case no_logic "$folder/no_logic.def" 1 "holds no logic cell"

# DEF CUT SHORT IN COMPONENTS
# The cut falls inside the line halfway through the section
cut=$(awk '/^COMPONENTS / { start = NR } /^END COMPONENTS/ { print int((start + NR) / 2); exit }' "$good")
bytes=$(head -n "$cut" "$good" | wc -c)
head -c $((bytes + 20)) "$good" > "$folder/cut.def"
run_case cut "$folder/cut.def" 1 "file ends inside a component"

# DEF CUT SHORT AT THE END
head -n -3 "$good" > "$folder/cut_end.def"
run_case cut_end "$folder/cut_end.def" 1 "no END DESIGN"

# COMPONENT LINE THAT DOES NOT PARSE
awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && / PLACED / && !done { sub(/ PLACED /, " PLACED PLACED "); done = 1 }
  { print }' "$good" > "$folder/garbled.def"
run_case garbled "$folder/garbled.def" 1 "unparsed component"

# MISSING DEF
rm -f "$folder/missing.def"
run_case missing "$folder/missing.def" 1 "no DEF at"

if [ "$failed" -ne 0 ]; then
  echo "SPARE FAULTS FAIL"
  exit 1
fi
echo "SPARE FAULTS PASS"
