#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${1:-build/bist_enable_faults}
rm -rf $out
mkdir -p $out

# BAD CONSTRAINTS
# Each folder is a copy of constraints/ with ram_test.sdc changed
copy_constraints() {
  mkdir -p $out/$1
  cp -r constraints $out/$1/
}

# A setup margin beyond the paths' slack at both corners
copy_constraints setup_margin
sed -i 's/^set ram_test_setup .*/set ram_test_setup 6.0/' $out/setup_margin/constraints/ram_test.sdc

# A hold margin beyond the paths' slack at both corners (release 1.8's worst is 1.62 ns over the 0.4 ns margin at the
# slow corner)
copy_constraints hold_margin
sed -i 's/^set ram_test_hold .*/set ram_test_hold 3.0/' $out/hold_margin/constraints/ram_test.sdc

# Margins without the period, which put setup and hold on the wrong edges
copy_constraints setup_edge
sed -i 's/-setup \[expr {$ram_test_setup - $clk_period}\]/-setup $ram_test_setup/' $out/setup_edge/constraints/ram_test.sdc
copy_constraints hold_edge
sed -i 's/-hold \[expr {$ram_test_hold + $clk_period}\]/-hold $ram_test_hold/' $out/hold_edge/constraints/ram_test.sdc

# The release 1.6 form: a maximum delay to a pin that is no endpoint
copy_constraints max_delay
cat > $out/max_delay/constraints/ram_test.sdc <<'SDC'
set ram_test_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] \
  -filter "lib_pin_name == A_BIST_EN"]
set_max_delay $clk_period -to $ram_test_enables
SDC

# No check at all
copy_constraints no_check
: > $out/no_check/constraints/ram_test.sdc

# READINGS
# The block's constraints must pass and every copy must fail with its own message
status=0
check() {
  local name=$1 sdc=$2 expected=$3 message=$4
  make --no-print-directory $out/$name/bist_enable_slow.rpt BIST_ENABLE_DIR=$out/$name BIST_ENABLE_SDC=$sdc \
    > $out/$name.log 2>&1
  local result=$?
  local line
  line=$(grep -F -m 1 -- "$message" $out/$name.log)
  if [ $expected = pass ] && [ $result -eq 0 ]; then
    echo "$name: passes"
  elif [ $expected = fail ] && [ $result -ne 0 ] && [ -n "$line" ]; then
    echo "$name: fails as it should: $line"
  else
    echo "$name: exit $result, expected to $expected with '$message'"
    status=1
  fi
}
check block constraints/func.sdc pass ""
check setup_margin $out/setup_margin/constraints/func.sdc fail "setup slack"
check hold_margin $out/hold_margin/constraints/func.sdc fail "hold slack"
check setup_edge $out/setup_edge/constraints/func.sdc fail "setup required"
check hold_edge $out/hold_edge/constraints/func.sdc fail "hold required"
check max_delay $out/max_delay/constraints/func.sdc fail "warnings"
check no_check $out/no_check/constraints/func.sdc fail "no data check setup path"
exit $status
