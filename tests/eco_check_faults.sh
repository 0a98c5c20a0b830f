#!/bin/bash
set -u

if [ $# -ne 5 ]; then
  echo "usage: tests/eco_check_faults.sh FOLDER BASE.def ECO.def CHANGES.txt ECO_SPARES.txt"
  exit 1
fi
folder=$1
base=$2
eco=$3
changes=$4
spares=$5
held="Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2"
check="python3 $(dirname "$0")/../flow/eco_check.py"
mkdir -p "$folder" || exit 1
failed=0

# Runs the check on one case and prints its UNNAMED and MISSING lines. The case passes when the
# exit status is the expected one and, for a bad copy, the report lists the named object (or, for
# a case that cannot run, gives the reason).
run_case() {
  local name=$1 expect=$2 object=$3
  shift 3
  $check --held "$held" "$@" "$folder/$name.txt" > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  grep -E '^(UNNAMED|MISSING|cannot run)' "$folder/$name.log" | head -12
  tail -1 "$folder/$name.log"
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif [ -n "$object" ] && ! awk '/ (UNNAMED|MISSING)  / || cannot { print } { cannot = /^CANNOT RUN/ }' \
      "$folder/$name.txt" | grep -qF -- "$object"; then
    echo "FAULT CASE $name: failed without listing $object"
    failed=1
  fi
}

# Copies the ECO layout with one net's pin list edited: the pin '( INSTANCE PIN )' leaves the net
# FROM (if given) and joins the net TO (if given). Names are as the DEF writes them.
move_pin() {
  local name=$1 pin=$2 from=$3 to=$4
  PIN=$pin FROM=$from TO=$to awk '
    /^NETS / { inside = 1 }
    /^END NETS/ { inside = 0 }
    inside && $1 == "-" { current = $2; header = 1 }
    inside && ($1 == "+" || $1 == "NEW") { header = 0 }
    inside && header && current == ENVIRON["FROM"] && (at = index($0, " " ENVIRON["PIN"])) > 0 {
      $0 = substr($0, 1, at - 1) substr($0, at + length(ENVIRON["PIN"]) + 1)
      left = 1
    }
    inside && $1 == "-" && current == ENVIRON["TO"] { sub(/^ *- [^ ]+/, "& " ENVIRON["PIN"]); joined = 1 }
    { print }
    END { exit !((ENVIRON["FROM"] == "" || left) && (ENVIRON["TO"] == "" || joined)) }' "$eco" > "$folder/$name.def" \
    || { echo "FAULT CASE $name: $pin not moved from '$from' to '$to'"; failed=1; }
}

def_name() {
  echo "$1" | sed 's/\[/\\[/g; s/\]/\\]/g'
}

# UNMODIFIED ECO LAYOUT
run_case good 0 "" "$base" "$eco" "$changes" "$spares"
if [ "$failed" -ne 0 ]; then
  echo "the unmodified ECO layout does not pass, so the bad copies prove nothing"
  exit 1
fi

# ONE CELL MOVED BY ONE SITE
# The first placed logic cell that the good report does not name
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
run_case moved 1 "$moved" "$base" "$folder/moved.def" "$changes" "$spares"
rm -f "$folder/moved.def"

# ONE FILL CELL TURNED
fill=$(awk '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { exit }
  inside && $3 ~ /^sg13g2_fill_/ && / N ;$/ { print $2; exit }' "$eco")
awk -v cell="$fill" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $2 == cell { sub(/ N ;$/, " FN ;") }
  { print }' "$eco" > "$folder/turned.def"
echo "turned $fill"
run_case turned 1 "$fill" "$base" "$folder/turned.def" "$changes" "$spares"
rm -f "$folder/turned.def"

# ONE UNLISTED NET REROUTED
# The first two-point segment of the first routed net that the good report does not name gets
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
run_case rerouted 1 "$net" "$base" "$folder/rerouted.def" "$changes" "$spares"
rm -f "$folder/rerouted.def"

# ONE UNLISTED NET GAINS A PIN
# In the first module that the list of chosen spares does not name, the second inverter moves from
# its tie-low to its tie-high, which leaves it free but changes two unlisted nets.
free_module=$(for number in 00 01 02 03 04 05; do
  grep -q "spare_${number}_" "$spares" || { echo "$number"; break; }; done)
move_pin extra_pin "( spare_${free_module}_inv_2 A )" "spare_${free_module}_tie_low_1_net" "spare_${free_module}_tie_high_1_net"
run_case extra_pin 1 "spare_${free_module}_tie_high_1_net +spare_${free_module}_inv_2/A" "$base" "$folder/extra_pin.def" \
  "$changes" "$spares"
rm -f "$folder/extra_pin.def"

# SPARE USED THAT THE CHANGE FILE DOES NOT USE
# The same inverter joins the net of the change file's first input line.
read -r label input_net < <(awk '$1 == "input" && $3 !~ /\// { split($2, part, "/"); print part[1], $3; exit }' "$changes")
spare=$(awk -v label="$label" '$1 == label { print $3 }' "$spares")
move_pin unlisted_spare "( spare_${free_module}_inv_2 A )" "spare_${free_module}_tie_low_1_net" "$(def_name "$input_net")"
run_case unlisted_spare 1 "spare_${free_module}_inv_2 A on $input_net" "$base" "$folder/unlisted_spare.def" "$changes" "$spares"
rm -f "$folder/unlisted_spare.def"

# LISTED NET NOT CHANGED AS SAID
# The pin of the change file's move line stays on the net it has in the base.
read -r instance move_pin target < <(awk '$1 == "move" { n = split($2, part, "/")
  print substr($2, 1, length($2) - length(part[n]) - 1), part[n], $3; exit }' "$changes")
target=$(def_name "$target")
source_net=$(awk -v pin="( $(def_name "$instance") $move_pin )" '/^NETS / { inside = 1 } /^END NETS/ { exit }
  inside && $1 == "-" { current = $2 } inside && index($0, pin) { print current; exit }' "$base")
echo "move line: $instance/$move_pin from $source_net to $target"
move_pin not_moved "( $(def_name "$instance") $move_pin )" "$target" "$source_net"
run_case not_moved 1 "$instance/$move_pin" "$base" "$folder/not_moved.def" "$changes" "$spares"
rm -f "$folder/not_moved.def"

# HELD LAYER USED
# The first Metal3 run of the first listed net with one goes up to Metal5.
listed=$(awk '$1 == "nets" { for (i = 2; i <= NF; i++) print $i }' "$changes" | while read -r name; do def_name "$name"; done)
NAMES=$listed awk '
  BEGIN { split(ENVIRON["NAMES"], list, "\n"); for (i in list) wanted[list[i]] = 1 }
  /^NETS / { inside = 1 }
  /^END NETS/ { inside = 0 }
  inside && $1 == "-" { current = $2 }
  inside && (current in wanted) && $1 == "NEW" && $2 == "Metal3" && $3 == "(" && $7 == "(" && !done {
    sub(/NEW Metal3/, "NEW Metal5")
    done = 1
  }
  { print }' "$eco" > "$folder/held_layer.def"
if cmp -s "$eco" "$folder/held_layer.def"; then
  echo "FAULT CASE held_layer: no listed net runs on Metal3"
  failed=1
fi
run_case held_layer 1 "Metal5 changed" "$base" "$folder/held_layer.def" "$changes" "$spares"
rm -f "$folder/held_layer.def"

# NETS LINE WITHOUT ONE NET
awk '$1 == "nets" && !done { $2 = ""; done = 1 } { print }' "$changes" > "$folder/short_nets.txt"
dropped=$(awk '$1 == "nets" { print $2; exit }' "$changes")
run_case short_nets 1 "$dropped" "$base" "$eco" "$folder/short_nets.txt" "$spares"

# CHOSEN SPARE SWAPPED FOR ANOTHER OF ITS KIND
# The list names the same kind in the free module for the first label.
kind=$(awk -v label="$label" '$1 == label { print $2 }' "$spares")
number=$(echo "$spare" | awk -F_ '{ print $NF }')
other=spare_${free_module}_${kind}_${number}
awk -v label="$label" -v other="$other" '$1 == label { $3 = other } { print }' "$spares" > "$folder/swapped.txt"
run_case swapped 1 "$other" "$base" "$eco" "$changes" "$folder/swapped.txt"

# BASE AGAINST ITSELF
# Every listed net keeps its pins and wires, and no spare is used.
run_case itself 1 "$spare" "$base" "$base" "$changes" "$spares"

# ECO LAYOUT CUT SHORT
head -n -3 "$eco" > "$folder/cut.def"
run_case cut 1 "cut.def" "$base" "$folder/cut.def" "$changes" "$spares"
rm -f "$folder/cut.def"

# CHANGE FILE WITH AN UNPARSED LINE
{ cat "$changes"; echo "connect somewhere"; } > "$folder/bad_changes.txt"
run_case change_line 1 "unparsed change line" "$base" "$eco" "$folder/bad_changes.txt" "$spares"

if [ "$failed" -ne 0 ]; then
  echo "ECO CHECK FAULTS FAIL"
  exit 1
fi
echo "ECO CHECK FAULTS PASS"
