#!/bin/bash
# The self-test proof must fail on copies of the RTL with a planted fault, each on the property that the fault
# breaks, and pass on the checkout's own. Usage: tests/bist_proof_faults.sh [FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/bist_proof/faults}
rm -rf "$folder" && mkdir -p "$folder" || exit 1
folder=$(cd "$folder" && pwd)
failed=0

# A fresh copy of the proof's sources in folder NAME
copy() {
  mkdir -p "$folder/$1/tb" && cp -r "$root/rtl" "$folder/$1/" && cp -r "$root/tb/formal" "$root/tb/unit" "$folder/$1/tb/"
}

# Edit FILE of copy NAME with a sed EXPRESSION, which must change it
plant() {
  cp "$folder/$1/$2" "$folder/$1/before"
  sed -i "$3" "$folder/$1/$2"
  if cmp -s "$folder/$1/before" "$folder/$1/$2"; then
    echo "FAULT CASE $1: the planted change did not apply to $2"; failed=1; return 1
  fi
}

# Run TASK of the proof of TOP on copy NAME, and set result and assertion
prove() {
  (cd "$folder/$1/tb/formal" && sby -f -d "$folder/$1/$2.$3" "bist_proof_$2.sby" "$3" > /dev/null 2>&1)
  { read -r result rest < "$folder/$1/$2.$3/status"; } 2> /dev/null || result=MISSING
  assertion=$(sed -n 's/.*failed assertion [^ ]*\.\([a-z_]*\) at .*/\1/p' "$folder/$1/$2.$3/logfile.txt" 2> /dev/null \
    | head -1)
}

# Copy NAME must pass TASK of the proof of TOP
expect_pass() {
  prove "$1" "$2" "$3"
  if [ "$result" = PASS ]; then
    echo "== $1 $2 $3: PASS"
  else
    echo "FAULT CASE $1 $2 $3: the proof gave $result, so a failure of a planted copy proves nothing"; failed=1
  fi
}

# Copy NAME must fail TASK of the proof of TOP on ASSERTION
expect_fail() {
  prove "$1" "$2" "$3"
  if [ "$result" = FAIL ] && [ "$assertion" = "$4" ]; then
    echo "== $1 $2 $3: FAIL on $assertion"
  else
    echo "FAULT CASE $1 $2 $3: the proof gave $result${assertion:+ on $assertion}, not FAIL on $4"; failed=1
  fi
}

# CHECKOUT
copy good
for top in coef_store gram_lane; do
  for task in schedule modes; do
    expect_pass good $top $task
  done
done

# FAULTS
# (a) a stalled subtraction read survives hold and is performed next to the change
copy stalled_read
plant stalled_read rtl/scar_coef_store.v 's/sub_men_q <= sub_men_q & ~bist_hold;/sub_men_q <= sub_men_q;/' \
  && expect_fail stalled_read coef_store schedule no_access_near_enable_change

# (b) the first operation one edge after A_BIST_EN rises
copy short_lead
plant short_lead rtl/scar_bist_unit.v "s/lead & (timer_q == 7'd4)/lead \& (timer_q == 7'd3)/" \
  && expect_fail short_lead coef_store schedule no_access_near_enable_change \
  && expect_fail short_lead gram_lane schedule no_access_near_enable_change

# (c) A_BIST_REN high while idle from reset
copy idle_read
plant idle_read rtl/scar_bist_unit.v "s/^      ren_q         <= 1'b0;/      ren_q         <= 1'b1;/" \
  && expect_fail idle_read coef_store schedule bist_controls_low_while_idle \
  && expect_fail idle_read gram_lane schedule bist_controls_low_while_idle

# (d) A_BIST_EN falls one edge early after the last operation. The full march puts this 10,240 operations deep,
# beyond what the engine finds, so both copies run a march of one operation, which must pass by itself.
copy short_march
plant short_march rtl/scar_bist_unit.v "s/^  assign last_op = .*/  assign last_op = 1'b1;/" \
  && expect_pass short_march coef_store schedule
copy early_disable
plant early_disable rtl/scar_bist_unit.v "s/^  assign last_op = .*/  assign last_op = 1'b1;/" \
  && plant early_disable rtl/scar_bist_unit.v "s/tail_q & (timer_q == 7'd1)/tail_q \& (timer_q == 7'd0)/" \
  && expect_fail early_disable coef_store schedule no_access_near_enable_change

# (e) A_BIST_EN not forced low by test_mode
copy open_enable
plant open_enable rtl/scar_bist_unit.v "s/assign bist_en   = enable_q & ~test_mode;/assign bist_en   = enable_q;/" \
  && expect_fail open_enable coef_store modes bist_enable_low_in_test_mode \
  && expect_fail open_enable gram_lane modes bist_enable_low_in_test_mode

if [ "$failed" -ne 0 ]; then echo "BIST PROOF FAULTS FAIL"; exit 1; fi
echo "BIST PROOF FAULTS PASS"
