#!/bin/bash
set -u

if [ $# -lt 1 ] || [ $# -gt 5 ] || [ $# -eq 3 ] || [ $# -eq 4 ]; then
  echo "usage: tests/spare_netlist_faults.sh GOOD.v [FOLDER [ECO.v CHANGES.txt ECO_SPARES.txt]]"
  exit 1
fi
good=$1
folder=${2:-$(dirname "$0")/../build/spare_netlist_faults}
eco=${3:-}
changes=${4:-}
eco_spares=${5:-}
revision=5
: "${FLOW_HOME:?is not set, so the cell Liberty cannot be found}"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
libraries="$kit/sg13g2_stdcell_slow_1p08V_125C.lib $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
check="python3 $(dirname "$0")/../flow/check_spare_netlist.py"
mkdir -p "$folder" || exit 1
failed=0

# Runs the check on one netlist. The case passes when the exit status is the expected one and the
# output holds the expected message. A bad copy is deleted after its run, its log and report kept.
run_case() {
  local name=$1 netlist=$2 expect=$3 message=$4 expected_revision=${5:-$revision} list=${6:-}
  # shellcheck disable=SC2086
  $check ${list:+--changes "$changes" --spares "$list"} "$netlist" "$expected_revision" "$folder/$name.txt" \
    $libraries > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  awk 'listing || /^cannot run/ { print } /^failures [0-9]+$/ { listing = 1 }' "$folder/$name.log" \
    | grep -v '^report ' | head -4
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"
    failed=1
  fi
}

# Copies a netlist with every occurrence of one text replaced by another, on the lines that hold a
# third text (that lack it, when it begins with !, and every line when it is empty). The texts are
# taken literally, escaped names included. The source may be the copy itself.
edit_copy() {
  local name=$1 source=$2
  FROM=$3 TO=$4 WHERE=${5:-} awk '
    function replace(line, from, to,    at, result) {
      result = ""
      while ((at = index(line, from)) > 0) {
        result = result substr(line, 1, at - 1) to
        line = substr(line, at + length(from))
      }
      return result line
    }
    BEGIN {
      where = ENVIRON["WHERE"]
      negate = substr(where, 1, 1) == "!"
      if (negate) where = substr(where, 2)
    }
    where == "" || (index($0, where) > 0) != negate { $0 = replace($0, ENVIRON["FROM"], ENVIRON["TO"]) }
    { print }' "$source" > "$folder/$name.new" && mv -f "$folder/$name.new" "$folder/$name.v"
  if cmp -s "$source" "$folder/$name.v" && [ "$source" != "$folder/$name.v" ]; then
    echo "FAULT CASE $name: the copy does not differ from its source"
    failed=1
  fi
}

# Copies a netlist with one pin of one instance put on another net. The pin is given as '.PIN(' and
# the net as '(NET)', escaped names with their trailing space.
edit_instance() {
  local name=$1 source=$2 instance=$3 pin=$4 net=$5
  CELL=$instance PIN=$pin NET=$net awk '
    $2 == ENVIRON["CELL"] || $2 == "\\" ENVIRON["CELL"] { inside = 1 }
    inside && (at = index($0, ENVIRON["PIN"])) > 0 {
      rest = substr($0, at + length(ENVIRON["PIN"]) - 1)
      close_at = index(rest, ")")
      if (substr(rest, 2, 1) == "\\") close_at = index(rest, " )") + 1
      $0 = substr($0, 1, at + length(ENVIRON["PIN"]) - 2) ENVIRON["NET"] substr(rest, close_at + 1)
      done = 1
    }
    inside && /\);$/ { inside = 0 }
    { print }
    END { exit !done }' "$source" > "$folder/$name.v" || { echo "FAULT CASE $name: no pin $pin on $instance"; failed=1; }
}

# GOOD NETLIST
run_case good "$good" 0 "SPARE CHECK PASS"
if [ "$failed" -ne 0 ]; then
  echo "the good netlist does not pass, so the bad copies prove nothing"
  exit 1
fi

# REVISION BIT FOLDED TO A NEW NET
# Bit 2 of revision 5 reads the tie-high. Its output is left open and the read gate's pin goes to a
# net that nothing drives.
high='\u_regs.u_revision.bits[2].high '
low='\u_regs.u_revision.bits[1].low '
other_high='\u_regs.u_revision.bits[1].high '
edit_copy folded_open "$good" "($high)" "()" ".L_HI("
edit_copy folded_open "$folder/folded_open.v" "($high)" "(revision_folded)"
run_case folded_open "$folder/folded_open.v" 1 "revision bit 2: 0 of its two tie outputs have loads"
rm -f "$folder/folded_open.v"

# REVISION BIT FOLDED TO THE SHARED TIE-HIGH
# As synthesis would fold it: the read gate takes the block's own tie-high net, which also holds the
# clears of the flops without reset, so the function and the revision read stay as they were.
shared=$(awk '$1 == "sg13g2_tiehi" && $2 !~ /^(spare_|\\u_regs\.u_revision\.)/ {
  sub(/.*\.L_HI\(/, ""); sub(/\).*/, ""); print; exit }' "$good")
echo "shared tie-high net $shared"
edit_copy folded_shared "$good" "($high)" "()" ".L_HI("
edit_copy folded_shared "$folder/folded_shared.v" "($high)" "($shared)"
run_case folded_shared "$folder/folded_shared.v" 1 "revision bit 2: 0 of its two tie outputs have loads"
rm -f "$folder/folded_shared.v"

# REVISION BIT SET TO THE WRONG VALUE
# The read gate of bit 1 moves from the tie-low to the tie-high beside it, which makes revision 7. The
# copy fails against revision 5 and passes against 7.
edit_copy wrong_value "$good" "($low)" "($other_high)" "!.L_LO("
run_case wrong_value "$folder/wrong_value.v" 1 "revision bit 1 reads 1 from its high tie"
run_case wrong_value_7 "$folder/wrong_value.v" 0 "SPARE CHECK PASS" 7
rm -f "$folder/wrong_value.v"

# ONE SPARE CELL REMOVED
# The NAND2 of the first module in the netlist
first=$(grep -m 1 -oE '^ sg13g2_[a-z0-9_]+ spare_[0-9]+_' "$good" | awk -F_ '{ print $(NF - 1) }')
second=$(grep -oE '^ sg13g2_[a-z0-9_]+ spare_[0-9]+_' "$good" | awk -F_ -v first="$first" \
  '$(NF - 1) != first { print $(NF - 1); exit }')
echo "modules $first and $second"
awk -v cell="spare_${first}_nand2_1" '
  $2 == cell { skip = 1 }
  skip { if (/\);$/) skip = 0; next }
  { print }' "$good" > "$folder/cell_removed.v"
if cmp -s "$good" "$folder/cell_removed.v"; then
  echo "FAULT CASE cell_removed: spare_${first}_nand2_1 is not in the netlist"
  failed=1
fi
run_case cell_removed "$folder/cell_removed.v" 1 "module $first differs from"
rm -f "$folder/cell_removed.v"

# SPARE GATE INPUT ON ANOTHER MODULE'S TIE
edit_copy foreign_tie "$good" "(spare_${first}_tie_low_1_net)" "(spare_${second}_tie_low_1_net)" " spare_${first}_inv_1 "
run_case foreign_tie "$folder/foreign_tie.v" 1 "input A of spare_${first}_inv_1 is on spare_${second}_tie_low_1_net"
rm -f "$folder/foreign_tie.v"

# SPARE FLOP OUT OF ITS CHAIN
# The second flop's Q goes to a net that nothing reads, which leaves the chain's next scan input undriven
edit_copy flop_open "$good" "(scan_spare_${first}_flop_2_Q)" "(spare_flop_open)" " spare_${first}_flop_2 "
run_case flop_open "$folder/flop_open.v" 1 "Q of spare_${first}_flop_2 reaches no scan input"
rm -f "$folder/flop_open.v"

# SPARE FLOP CLEAR ON A TIE
awk -v cell="spare_${first}_flop_1" -v tie="spare_${first}_tie_high_1_net" '
  $2 == cell { inside = 1 }
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")") }
  inside && /\);$/ { inside = 0 }
  { print }' "$good" > "$folder/clear_tied.v"
if cmp -s "$good" "$folder/clear_tied.v"; then
  echo "FAULT CASE clear_tied: no RESET_B of spare_${first}_flop_1 to move"
  failed=1
fi
run_case clear_tied "$folder/clear_tied.v" 1 "RESET_B of spare_${first}_flop_1 is on spare_${first}_tie_high_1_net, held"
rm -f "$folder/clear_tied.v"

# UNKNOWN MASTER
edit_copy unknown_master "$good" " sg13g2_nand2_1 spare_${first}_nand2_1 " " sg13g2_nand2_9 spare_${first}_nand2_1 "
run_case unknown_master "$folder/unknown_master.v" 1 "master sg13g2_nand2_9 of spare_${first}_nand2_1 is in no Liberty file"
rm -f "$folder/unknown_master.v"

# UNPARSED STATEMENT
awk '/^endmodule/ { print " assign spare_fault = 1'"'"'b0;" } { print }' "$good" > "$folder/assign.v"
run_case assign "$folder/assign.v" 1 "statement not read by this check"
rm -f "$folder/assign.v"

# NETLIST CUT SHORT
# The cut falls inside a line halfway through the file
bytes=$(($(wc -c < "$good") / 2))
head -c "$bytes" "$good" > "$folder/cut.v"
run_case cut "$folder/cut.v" 1 "file ends early"
rm -f "$folder/cut.v"

head -n -1 "$good" > "$folder/cut_end.v"
run_case cut_end "$folder/cut_end.v" 1 "file ends early, no endmodule"
rm -f "$folder/cut_end.v"

# MISSING NETLIST
rm -f "$folder/missing.v"
run_case missing "$folder/missing.v" 1 "no netlist at"

# ECO NETLIST
# Written for release 1.3's change, which took REVISION from 2 to 3; the next change gives its own revisions here.
# Checked against the change file and the list of chosen spares, from which the spares and nets below are taken.
if [ -n "$eco" ]; then
  run_case eco "$eco" 0 "SPARE CHECK PASS" 3 "$eco_spares"
  run_case eco_revision_2 "$eco" 1 "revision bit 0 reads 1 from its high tie, revision 2 needs 0" 2 "$eco_spares"
  run_case eco_no_changes "$eco" 1 "not by a tie of module" 3

  # A FREE SPARE TAKEN INTO USE
  # Input A of the second inverter of the first module moves to the net of the change file's first
  # input line.
  read -r label pin net < <(awk '$1 == "input" && $3 !~ /\// { split($2, part, "/"); print part[1], part[2], $3; exit }' "$changes")
  spare=$(awk -v label="$label" '$1 == label { print $3 }' "$eco_spares")
  module=$(echo "$spare" | cut -d_ -f2)
  verilog_net=$net
  if [[ $net == *[\[\].\$]* ]]; then
    verilog_net="\\$net "
  fi
  echo "first input line: $label ($spare) pin $pin on $net"
  edit_copy eco_unlisted "$eco" "(spare_${first}_tie_low_1_net)" "($verilog_net)" " spare_${first}_inv_2 "
  run_case eco_unlisted "$folder/eco_unlisted.v" 1 "spare_${first}_inv_2 is used (A on $net) and the change file does not use it" \
    3 "$eco_spares"
  rm -f "$folder/eco_unlisted.v"

  # TIE-LOW OF BIT 0 STILL LOADED
  edit_copy eco_low_loaded "$eco" "(spare_${first}_tie_low_1_net)" "($low)" " spare_${first}_inv_2 "
  run_case eco_low_loaded "$folder/eco_low_loaded.v" 1 "revision bit 0: 2 of its two tie outputs have loads" 3 "$eco_spares"
  rm -f "$folder/eco_low_loaded.v"

  # REVISION TIE NOT REWIRED
  # The pin of the change file's move line goes back to the net it has in the release netlist.
  read -r instance move_pin < <(awk '$1 == "move" { n = split($2, part, "/")
    print substr($2, 1, length($2) - length(part[n]) - 1), part[n]; exit }' "$changes")
  old_net=$(awk -v cell="$instance" -v pin=".$move_pin(" '
    $2 == cell { inside = 1 }
    inside && index($0, pin) { line = substr($0, index($0, pin) + length(pin)); sub(/\),?\)?;?$/, "", line); print line; exit }
    inside && /\);$/ { inside = 0 }' "$good")
  echo "move line: $instance/$move_pin, on '$old_net' in the release netlist"
  edit_instance eco_not_rewired "$eco" "$instance" ".$move_pin(" "($old_net)"
  run_case eco_not_rewired "$folder/eco_not_rewired.v" 1 "revision bit 0 reads 0 from its low tie, revision 3 needs 1" 3 "$eco_spares"
  grep -F "$instance/$move_pin is on" "$folder/eco_not_rewired.log"
  rm -f "$folder/eco_not_rewired.v"

  # USED SPARE INPUT LEFT ON ITS TIE
  edit_instance eco_input_tied "$eco" "$spare" ".$pin(" "(spare_${module}_tie_low_1_net)"
  run_case eco_input_tied "$folder/eco_input_tied.v" 1 "$pin of $spare ($label) is on spare_${module}_tie_low_1_net, where line" \
    3 "$eco_spares"
  rm -f "$folder/eco_input_tied.v"

  # FORCE FLOP CLEARED FROM A TIE
  # The first spare flop of the change file with a clock and clear query gets its clear on its module's tie-high.
  flop_label=$(awk '$1 == "spare" && $3 == "flop" && $4 == "clock" { print $2; exit }' "$changes")
  flop=$(awk -v label="$flop_label" '$1 == label { print $3 }' "$eco_spares")
  flop_module=$(echo "$flop" | cut -d_ -f2)
  awk -v cell="$flop" -v tie="spare_${flop_module}_tie_high_1_net" '
    $2 == cell { inside = 1 }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")") }
    inside && /\);$/ { inside = 0 }
    { print }' "$eco" > "$folder/eco_flop_clear.v"
  run_case eco_flop_clear "$folder/eco_flop_clear.v" 1 "RESET_B of $flop ($flop_label) comes from" 3 "$eco_spares"
  rm -f "$folder/eco_flop_clear.v"

  # UNLISTED READER ON THE FORCE FLOP
  # The first load of an output line that is a plain instance leaves its new net for the flop's Q net.
  read -r reader reader_pin < <(awk -v labels="$(awk '$1 == "spare" { printf "%s ", $2 }' "$changes")" '
    $1 == "output" { for (i = 4; i <= NF; i++) { split($i, part, "/"); if (index(" " labels, " " part[1] " ") == 0 && part[1] !~ /\./) {
      print part[1], part[2]; exit } } }' "$changes")
  q_net=$(awk -v cell="$flop" '$2 == cell { inside = 1 }
    inside && match($0, /\.Q\([^)]*\)/) { print substr($0, RSTART + 3, RLENGTH - 4); exit }' "$eco")
  echo "reader $reader/$reader_pin onto $q_net"
  edit_instance eco_q_reader "$eco" "$reader" ".$reader_pin(" "($q_net)"
  run_case eco_q_reader "$folder/eco_q_reader.v" 1 "Q of $flop ($flop_label) drives $reader/$reader_pin, which the change file does not give" \
    3 "$eco_spares"
  rm -f "$folder/eco_q_reader.v"

  # LIST OF CHOSEN SPARES WITH ANOTHER SPARE OF THE SAME KIND
  kind=$(awk -v label="$label" '$1 == label { print $2 }' "$eco_spares")
  number=$(echo "$spare" | awk -F_ '{ print $NF }')
  awk -v label="$label" -v other="spare_${first}_${kind}_${number}" '$1 == label { $3 = other } { print }' \
    "$eco_spares" > "$folder/eco_list_swapped.txt"
  run_case eco_list_swapped "$eco" 1 "$spare is used (" 3 "$folder/eco_list_swapped.txt"
fi

if [ "$failed" -ne 0 ]; then
  echo "SPARE NETLIST FAULTS FAIL"
  exit 1
fi
echo "SPARE NETLIST FAULTS PASS"
