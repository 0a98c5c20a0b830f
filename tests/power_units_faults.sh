#!/bin/bash
# Bad inputs for the power summary by unit (flow/power_units.py): each must fail it with the expected message,
# after the good table and netlist pass. Usage: tests/power_units_faults.sh INSTANCES.tsv ROUTED.v [FOLDER]
set -u
table=${1:?usage: tests/power_units_faults.sh INSTANCES.tsv ROUTED.v [FOLDER]}
netlist=${2:?usage: tests/power_units_faults.sh INSTANCES.tsv ROUTED.v [FOLDER]}
folder=${3:-$(dirname "$0")/../build/power_units_faults}
: "${FLOW_HOME:?is not set, so the cell Liberty cannot be found}"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
libraries="$kit/sg13g2_stdcell_typ_1p20V_25C.lib $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
script="python3 $(dirname "$0")/../flow/power_units.py"
rm -rf "$folder" && mkdir -p "$folder" || exit 1
failed=0

run_case() {
  local name=$1 expect=$2 message=$3 cases_table=$4 cases_netlist=$5
  # shellcheck disable=SC2086
  $script "$cases_table" "$cases_netlist" "$folder/$name.txt" $libraries > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"; failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"; failed=1
  fi
}

run_case good 0 "POWER UNITS PASS" "$table" "$netlist"
if [ "$failed" -ne 0 ]; then
  echo "the good inputs do not pass, so the bad copies prove nothing"; exit 1
fi

# A table row cut short, a table with another header, a table naming an instance that the netlist lacks
head -100 "$table" > "$folder/cut_row.tsv" && printf 'g_lane[0].u_gram_lane.sum_q[0]\tsg13g2_sdfrbpq_1\t1e-6\n' >> "$folder/cut_row.tsv"
run_case cut_row 1 "line 101: unparsed" "$folder/cut_row.tsv" "$netlist"
sed '1s/total_w/sum_w/' "$table" > "$folder/header.tsv"
run_case header 1 "unexpected header" "$folder/header.tsv" "$netlist"
{ head -1 "$table"; printf 'no_such_cell\tsg13g2_inv_1\t1e-6\t0\t0\t1e-6\n'; } > "$folder/foreign.tsv"
run_case foreign 1 "not in the netlist, first no_such_cell" "$folder/foreign.tsv" "$netlist"

# A netlist cut before its end, one with a cell that no Liberty file holds, and a missing table
head -c 200000 "$netlist" > "$folder/cut.v"
run_case cut_netlist 1 "ends early, no endmodule" "$table" "$folder/cut.v"
sed '0,/^ sg13g2_inv_1 /s// sg13g2_inv_9 /' "$netlist" > "$folder/unknown_cell.v"
run_case unknown_cell 1 "cell sg13g2_inv_9 of" "$table" "$folder/unknown_cell.v"
rm -f "$folder/unknown_cell.v"
run_case missing 1 "cannot read" "$folder/missing.tsv" "$netlist"

if [ "$failed" -ne 0 ]; then echo "POWER UNITS FAULTS FAIL"; exit 1; fi
echo "POWER UNITS FAULTS PASS"
