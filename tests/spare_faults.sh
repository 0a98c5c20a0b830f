#!/bin/bash
set -u

if [ $# -lt 1 ] || [ $# -gt 4 ] || [ $# -eq 3 ]; then
  echo "usage: tests/spare_faults.sh GOOD.def [FOLDER [ECO.def ECO_SPARES.txt]]"
  exit 1
fi
good=$1
folder=${2:-$(dirname "$0")/../build/spare_faults}
eco=${3:-}
eco_spares=${4:-}
limit=150
: "${FLOW_HOME:?is not set, so the cell LEF cannot be found}"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lef
lefs="$kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
report="python3 $(dirname "$0")/../flow/spare_report.py"
mkdir -p "$folder" || exit 1
failed=0

# Runs the report on one DEF, with a list of used spares when a fifth argument names one. The case
# passes when the exit status is the expected one and the output or the report holds the expected
# message. A bad copy is deleted after its run unless a sixth argument keeps it, its log and report kept.
run_case() {
  local name=$1 def=$2 expect=$3 message=$4 used=${5:-} keep=${6:-0}
  # shellcheck disable=SC2086
  $report ${used:+--used "$used"} "$def" $limit "$folder/$name.txt" $lefs > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  grep -v '^report ' "$folder/$name.log" | head -6
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif ! cat "$folder/$name.log" "$folder/$name.txt" 2>/dev/null | grep -qF -- "$message"; then
    echo "FAULT CASE $name: no '$message' in the output or the report"
    failed=1
  fi
  if [ "$def" != "$good" ] && [ "$def" != "$eco" ] && [ "$keep" -eq 0 ]; then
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

# SPARE TAKEN INTO USE
# The OR2 of the module whose loss uncovers the most cells gets its input A on the first net of the
# DEF. The distances then go over the free spares alone and a cell beyond the limit is a figure.
spare=spare_${module:-00}_or2_1
awk -v pin="( $spare A )" '
  function drop(line, text,    at) {
    at = index(line, " " text)
    return at ? substr(line, 1, at - 1) substr(line, at + length(text) + 1) : line
  }
  /^NETS / { inside = 1; print; next }
  /^END NETS/ { inside = 0 }
  inside && $1 == "-" && !placed { sub(/^ *- [^ ]+/, "& " pin); placed = 1; print; next }
  inside { $0 = drop($0, pin) }
  { print }' "$good" > "$folder/used.def"
if cmp -s "$good" "$folder/used.def"; then
  echo "FAULT CASE used: $spare is not on a net of the DEF"
  failed=1
fi
place=$(awk -v cell="$spare" '$2 == cell { for (i = 1; i <= NF; i++) if ($i == "(") {
  printf "%.2f %.2f", $(i + 1) / 1000, $(i + 2) / 1000; exit } }' "$good")
run_case used "$folder/used.def" 0 "logic cells have no free or2 within" "" 1
grep -E "^($spare |[0-9]+ logic cells have no free or2)" "$folder/used.txt"

# USED SPARE MISSING FROM THE LIST
: > "$folder/empty_list.txt"
run_case used_unlisted "$folder/used.def" 1 "$spare is used (A on " "$folder/empty_list.txt" 1

# USED SPARE IN THE LIST, AND THE LIST ON A LAYOUT THAT USES NOTHING
echo "force_or or2 $spare sg13g2_or2_1 $place 0.00" > "$folder/used_list.txt"
run_case used_listed "$folder/used.def" 0 "SPARE CELLS PASS" "$folder/used_list.txt"
run_case listed_free "$good" 1 "$spare (force_or) is in $folder/used_list.txt and is connected as a free spare" \
  "$folder/used_list.txt"
rm -f "$folder/used.def"

# ECO LAYOUT
# Its list of chosen spares must match its used spares, and fail with its first line left out.
if [ -n "$eco" ]; then
  run_case eco "$eco" 0 "SPARE CELLS PASS" "$eco_spares"
  first=$(awk 'NF == 7 && $1 !~ /^#/ { print $3; exit }' "$eco_spares")
  awk 'NF == 7 && $1 !~ /^#/ && !done { done = 1; next } { print }' "$eco_spares" > "$folder/eco_list_short.txt"
  run_case eco_unlisted "$eco" 1 "$first is used (" "$folder/eco_list_short.txt"
fi

if [ "$failed" -ne 0 ]; then
  echo "SPARE FAULTS FAIL"
  exit 1
fi
echo "SPARE FAULTS PASS"
