#!/bin/bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: tests/activity_faults.sh NETLIST.v ACTIVITY_FOLDER FOLDER"
  exit 1
fi
netlist=$1
source=$2
folder=$3
report="python3 $(dirname "$0")/../flow/activity_report.py report"
scope=$source/scope.vcd
dump=$source/workload.vcd
end=$source/workload.end
for file in "$netlist" "$scope" "$dump" "$end"; do
  test -f "$file" || { echo "activity faults: $file not found"; exit 1; }
done
rm -rf "$folder"
mkdir -p "$folder" || exit 1
failed=0

# Runs the report on one set of inputs. The case passes when the exit status is the expected one, the output
# holds the expected message, and a failed run leaves no report behind.
run_case() {
  local name=$1 expect=$2 message=$3 net=$4 vcd=$5 record=$6
  $report "$net" "$scope" "$vcd" "$record" "$folder/$name.txt" > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  head -3 "$folder/$name.log"
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"
    failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"
    failed=1
  elif [ "$expect" -ne 0 ] && [ -e "$folder/$name.txt" ]; then
    echo "FAULT CASE $name: a report was written"
    failed=1
  fi
}

# GOOD INPUTS
run_case good 0 "activity report: $folder/good.txt" "$netlist" "$dump" "$end"

# MISSING FILES
run_case missing_netlist 1 "netlist $folder/none.v not found" "$folder/none.v" "$dump" "$end"
run_case missing_dump 1 "dump $folder/none.vcd not found" "$netlist" "$folder/none.vcd" "$end"
run_case missing_end 1 "end record $folder/none.end not found" "$netlist" "$dump" "$folder/none.end"

# CUT DUMP
# Cut at a whole line, then in the middle of the last line
lines=$(wc -l < "$dump")
head -n $((lines / 2)) "$dump" > "$folder/cut.vcd"
run_case cut_dump 1 "so the dump is cut short" "$netlist" "$folder/cut.vcd" "$end"
head -c $(( $(stat -c %s "$dump") - 2 )) "$dump" > "$folder/cut_line.vcd"
run_case cut_line 1 "last line is cut short" "$netlist" "$folder/cut_line.vcd" "$end"
rm -f "$folder/cut.vcd" "$folder/cut_line.vcd"

# UNPARSED LINES
awk -v middle=$((lines / 2)) 'NR == middle {print "garbage in the dump"} {print}' "$dump" > "$folder/garbage.vcd"
run_case unparsed_dump 1 "unparsed line: garbage in the dump" "$netlist" "$folder/garbage.vcd" "$end"
rm -f "$folder/garbage.vcd"
echo "end at some time" > "$folder/garbage.end"
run_case unparsed_end 1 "unparsed end record" "$netlist" "$dump" "$folder/garbage.end"
sed '0,/^ sg13g2_tielo /s//  sg13g2_tielo broken cell (.L_LO(x)) extra /' "$netlist" > "$folder/garbage.v"
run_case unparsed_netlist 1 "unparsed" "$folder/garbage.v" "$dump" "$end"

# CUT NETLIST
head -n 200000 "$netlist" > "$folder/cut.v"
run_case cut_netlist 1 "no endmodule" "$folder/cut.v" "$dump" "$end"

# NAME NOT FOUND
# A clock gate of the netlist whose wrapper the RTL does not have
sed 's/\\g_lane\[0\]\.u_gram_lane\.u_capture_gate\.u_gate /\\g_lane[0].u_gram_lane.u_capture_latch.u_gate /' \
  "$netlist" > "$folder/renamed.v"
run_case unknown_gate 1 "not found in the RTL: g_lane[0].u_gram_lane.u_capture_latch.enable" \
  "$folder/renamed.v" "$dump" "$end"
# A signal that the dump leaves out
sed 's/^\(\$var wire 1 [^ ]* \)sub_select \$end/\1sub_choice $end/' "$dump" > "$folder/renamed.vcd"
run_case missing_signal 1 "not in the dump: u_coef_store.sub_select" "$netlist" "$folder/renamed.vcd" "$end"
rm -f "$folder"/*.v "$folder"/*.vcd "$folder/garbage.end"

if [ $failed -ne 0 ]; then
  echo "ACTIVITY FAULTS FAIL"
  exit 1
fi
echo "ACTIVITY FAULTS PASS"
