#!/bin/bash
set -u

if [ $# -gt 1 ]; then
  echo "usage: tests/rc_correlation_faults.sh [FOLDER]"
  exit 1
fi
here=$(dirname "$0")
folder=${1:-$here/../build/rc_faults}
cases=$here/cases/rc
compare="python3 $here/../flow/rc_compare.py"
config=$here/../flow/config.tcl
mkdir -p "$folder" || exit 1
failed=0

# The case passes when the exit status is the expected one and the output holds the expected message.
run_case() {
  local name=$1 table=$2 spef=$3 expect=$4 message=$5
  shift 5
  $compare "$table" "$spef" "$config" "$folder/$name.txt" "$@" > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  grep -v '^ ' "$folder/$name.log" | tail -2
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"
    failed=1
  fi
}

# Copies the good extraction through a sed script
bad_spef() {
  sed "$2" "$cases/slow.spef" > "$folder/$1.spef"
  if cmp -s "$cases/slow.spef" "$folder/$1.spef"; then
    echo "FAULT CASE $1: the sed script changed nothing"
    failed=1
  fi
}

# GOOD INPUTS
run_case good "$cases/nets.tsv" "$cases/slow.spef" 0 "GUARD" 'b_q'

# MISSING AND CUT FILES
run_case missing_spef "$cases/nets.tsv" "$folder/none.spef" 1 "No such file"
run_case missing_table "$folder/none.tsv" "$cases/slow.spef" 1 "No such file"
head -n -3 "$cases/slow.spef" > "$folder/cut_in_net.spef"
run_case cut_in_net "$cases/nets.tsv" "$folder/cut_in_net.spef" 1 "cut short inside the net"
sed '/^\*D_NET \*3 /,$d' "$cases/slow.spef" > "$folder/cut_between_nets.spef"
run_case cut_between_nets "$cases/nets.tsv" "$folder/cut_between_nets.spef" 1 "routed nets not in the extraction"
bad_spef cut_capacitor '/^2 \*5:X\|^2 \*7:B 0.149/d'
run_case cut_capacitor "$cases/nets.tsv" "$folder/cut_capacitor.spef" 1 "its capacitors sum"
head -n 3 "$cases/nets.tsv" > "$folder/cut_table.tsv"
run_case cut_table "$folder/cut_table.tsv" "$cases/slow.spef" 1 "not in the flow's table"

# LINES NOT UNDERSTOOD
bad_spef unparsed_cap 's/^2 \*7:A 0.007$/2 *7:A 0.007 0.001 x/'
run_case unparsed_cap "$cases/nets.tsv" "$folder/unparsed_cap.spef" 1 "line not understood"
bad_spef unknown_section 's/^\*RES$/*INDUC/'
run_case unknown_section "$cases/nets.tsv" "$folder/unknown_section.spef" 1 "line not understood"
bad_spef unit_unknown 's/^\*C_UNIT 1.12 PF$/*C_UNIT 1.12 KF/'
run_case unit_unknown "$cases/nets.tsv" "$folder/unit_unknown.spef" 1 "line not understood"
bad_spef pin_capacitance 's/"PIN_CAP NONE"/"PIN_CAP C"/'
run_case pin_capacitance "$cases/nets.tsv" "$folder/pin_capacitance.spef" 1 "leave out pin capacitance"
sed 's/\t300.0\t0.000\t50.000/\t300 fF\t0.000\t50.000/' "$cases/nets.tsv" > "$folder/unparsed_table.tsv"
run_case unparsed_table "$folder/unparsed_table.tsv" "$cases/slow.spef" 1 "could not convert"

# NETS NOT FOUND
bad_spef renamed_net 's/^\*3 c_n$/*3 c_m/'
run_case renamed_net "$cases/nets.tsv" "$folder/renamed_net.spef" 1 "extracted nets not in the flow's table"
bad_spef unmapped_net 's/^\*D_NET \*3 /*D_NET *9 /'
run_case unmapped_net "$cases/nets.tsv" "$folder/unmapped_net.spef" 1 "is not in the name map"
run_case watched_net "$cases/nets.tsv" "$cases/slow.spef" 1 "net e_n not found" e_n

if [ "$failed" -ne 0 ]; then
  echo "RC CORRELATION FAULTS: FAIL"
  exit 1
fi
echo "RC CORRELATION FAULTS: PASS"
