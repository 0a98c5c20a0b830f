#!/bin/bash
set -u
cd "$(dirname "$0")/.."
views=build/views
bad=build/views_bad

for file in scar.v scar_func.sdc scar_shift.sdc; do
  test -f $views/$file || { echo "$views/$file is missing: run make views first"; exit 1; }
done
rm -rf $bad
mkdir -p $bad

# BAD COPIES
# Each folder holds the netlist and both modes' SDC, and only scar_func.sdc is changed
copy_views() {
  mkdir -p $bad/$1
  ln -s "$(realpath $views/scar.v)" $bad/$1/scar.v
  cp $views/scar_func.sdc $views/scar_shift.sdc $bad/$1/
}

copy_views outside_source
sed -i '1i source /opt/signoff/sdc.tcl' $bad/outside_source/scar_func.sdc

# The block's own files, as the views held them before
copy_views block_constraints
cp constraints/func.sdc $bad/block_constraints/scar_func.sdc
cp constraints/clocks.sdc constraints/ports.sdc $bad/block_constraints/

copy_views unknown_command
echo 'set core [at_mean_arrival clk]' >> $bad/unknown_command/scar_func.sdc

copy_views port_delay
sed -i '/^set_input_delay 3\.100000 .* -max .*{smp_in_data\[0\]}/s/^set_input_delay 3\.100000/set_input_delay 3.000000/' \
  $bad/port_delay/scar_func.sdc

copy_views reference_pin
sed -i '/^set_input_delay 3\.100000 .* -max .*{smp_in_data\[0\]}/s/ -reference_pin \[get_pins {[^}]*}\]//' \
  $bad/reference_pin/scar_func.sdc

copy_views data_check
sed -i '0,/ -hold 7\.066700/s// -hold 0.400000/' $bad/data_check/scar_func.sdc

# READ-BACK
# The views must pass and every copy must fail with its own message. Arguments go on to make.
passed=0
failed=0
check() {
  local name=$1 folder=$2 expected=$3 message=$4
  make --no-print-directory views-check-sdc VIEWS_DIR=$folder VIEWS_CHECK_DIR=$bad/$name/check "${@:5}" \
    > $bad/$name.log 2>&1
  local status=$?
  local line
  line=$(grep -F -m 1 -- "$message" $bad/$name.log)
  if [ "$folder" != $views ] && cmp -s $folder/scar_func.sdc $views/scar_func.sdc; then
    echo "$name: the copy is unchanged"
    failed=$((failed + 1))
  elif [ $((status != 0)) -eq "$expected" ] && [ -n "$line" ]; then
    echo "$name: ${line#"${line%%[![:space:]]*}"}"
    passed=$((passed + 1))
  else
    echo "$name: make ended with status $status without '$message' (see $bad/$name.log)"
    failed=$((failed + 1))
  fi
}

check views $views 0 "Result: PASS" "$@"
check outside_source $bad/outside_source 1 "the SDC sources /opt/signoff/sdc.tcl" "$@"
check block_constraints $bad/block_constraints 1 "the SDC sources" "$@"
check unknown_command $bad/unknown_command 1 'invalid command name "at_mean_arrival"' "$@"
check port_delay $bad/port_delay 1 \
  "scar_func.sdc at slow: delay input smp_in_data[0] max rise clk rise has value 3.000000, the block's constraints 3.100000" "$@"
check reference_pin $bad/reference_pin 1 \
  "scar_func.sdc at slow: delay input smp_in_data[0] max rise clk rise has reference -" "$@"
check data_check $bad/data_check 1 "has value 0.400000, the block's constraints 7.066700" "$@"

echo "$passed passed, $failed failed"
test $failed -eq 0
