#!/bin/bash
set -u

if [ $# -ne 5 ]; then
  echo "usage: tests/eco_check_faults.sh FOLDER BASE.def ECO.def CHANGES.txt REPAIR.txt"
  exit 1
fi
folder=$1
base=$2
eco=$3
changes=$4
repairs=$5
check="python3 $(dirname "$0")/../flow/eco_check.py"
mkdir -p "$folder" || exit 1
failed=0

# Runs the check on one case and prints its UNNAMED and MISSING lines. The case passes when the
# exit status is the expected one and, for a bad copy, the report lists the named object.
run_case() {
  local name=$1 expect=$2 object=$3
  shift 3
  $check "$@" "$folder/$name.txt" > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  grep -E '^(UNNAMED|MISSING|cannot run)' "$folder/$name.log" | head -20
  tail -1 "$folder/$name.log"
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif [ -n "$object" ] && ! grep -E ' (UNNAMED|MISSING) ' "$folder/$name.txt" | grep -qF -- "$object"; then
    echo "FAULT CASE $name: failed without listing $object"
    failed=1
  fi
}

# UNMODIFIED ECO LAYOUT
run_case good 0 "" "$base" "$eco" "$changes" "$repairs"
if [ "$failed" -ne 0 ]; then
  echo "the unmodified ECO layout does not pass, so the bad copies prove nothing"
  exit 1
fi

# ONE BASE CELL MOVED BY ONE SITE
# The cell is the first placed logic cell that the good report does not list.
site=$(awk '$1 == "ROW" { for (i = 1; i <= NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$eco")
moved=$(awk 'NR == FNR { for (i = 1; i <= NF; i++) listed[$i] = 1; next }
  /^COMPONENTS / { inside = 1; next }
  /^END COMPONENTS/ { exit }
  inside && $3 !~ /fill|antenna|RM_/ && / PLACED / && !($2 in listed) { print $2; exit }' "$folder/good.txt" "$eco")
awk -v cell="$moved" -v step="$site" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $2 == cell && !done {
    for (i = 1; i <= NF; i++) if ($i == "PLACED") $(i + 2) += step
    $0 = "    " $0
    done = 1
  }
  { print }' "$eco" > "$folder/moved.def"
echo "moved $moved by $site"
if [ -z "$moved" ] || cmp -s "$eco" "$folder/moved.def"; then
  echo "FAULT CASE moved: no cell to move"
  failed=1
fi
run_case moved 1 "$moved" "$base" "$folder/moved.def" "$changes" "$repairs"

# ONE UNTOUCHED NET REROUTED
# The first two-point segment of the first routed net that the good report does not list gets
# one track longer.
net=$(awk 'NR == FNR { for (i = 1; i <= NF; i++) listed[$i] = 1; next }
  /^NETS / { inside = 1; next }
  /^END NETS/ { exit }
  inside && $1 == "-" { name = $2; next }
  inside && $1 == "NEW" && NF == 10 && $3 == "(" && $7 == "(" && !(name in listed) { print name; exit }' \
  "$folder/good.txt" "$eco")
awk -v net="$net" '
  /^NETS / { inside = 1 }
  /^END NETS/ { inside = 0 }
  inside && $1 == "-" { current = $2 }
  inside && current == net && $1 == "NEW" && NF == 10 && $7 == "(" && !done {
    if ($8 == "*") $9 += 420; else $8 += 480
    $0 = "      " $0
    done = 1
  }
  { print }' "$eco" > "$folder/rerouted.def"
echo "rerouted $net"
if [ -z "$net" ] || cmp -s "$eco" "$folder/rerouted.def"; then
  echo "FAULT CASE rerouted: no segment to change"
  failed=1
fi
run_case rerouted 1 "$net" "$base" "$folder/rerouted.def" "$changes" "$repairs"

# BASE AGAINST ITSELF
# The change file names cells that the base does not hold.
echo "repairs 0" > "$folder/no_repairs.txt"
cell=$(awk '$1 == "cell" { print $2; exit }' "$changes")
run_case itself 1 "$cell" "$base" "$base" "$changes" "$folder/no_repairs.txt"

# ECO LAYOUT CUT SHORT
head -n -3 "$eco" > "$folder/cut.def"
run_case cut 1 "" "$base" "$folder/cut.def" "$changes" "$repairs"

# REPAIR LIST WITH AN UNPARSED LINE
{ cat "$repairs"; echo "moved somewhere"; } > "$folder/bad_repairs.txt"
run_case repair_line 1 "" "$base" "$eco" "$changes" "$folder/bad_repairs.txt"

if [ "$failed" -ne 0 ]; then
  echo "ECO CHECK FAULTS FAIL"
  exit 1
fi
echo "ECO CHECK FAULTS PASS"
