#!/bin/bash
set -u
cd "$(dirname "$0")/.."
folder=build/config_faults
rm -rf $folder
mkdir -p $folder
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
passed=0
failed=0

# BAD COPIES
# Each copy of rtl/ has one file changed by a Perl expression. The counters of the reset copies are simulation
# code that starts counting at the power-up reset's release, so that CONFIG is still right after power-up.
mutate() {
  local name=$1 file=$2 expression=$3
  mkdir -p $folder/$name
  cp -r rtl $folder/$name/rtl
  perl -0pi -e "$expression" $folder/$name/rtl/$file
  if cmp -s rtl/$file $folder/$name/rtl/$file; then
    echo "$name: the copy is unchanged"
    failed=$((failed + 1))
  fi
}

config_term="\{32\{is_config_q\}\}"
core_count='  integer core_resets = 0;\n  reg core_released = 1\x27b0;\n\n  always @(posedge rst_n) core_released = 1\x27b1;\n  always @(negedge rst_n) if (core_released) core_resets = core_resets + 1;\n\n  // REQUEST SYNCHRONIZER'

mutate revision_1 scar_regs.v "s/\.VALUE \(8'd2\)/.VALUE (8'd1)/"
mutate revision_0 scar_regs.v "s/\.VALUE \(8'd2\)/.VALUE (8'd0)/"
mutate lanes_2 scar_regs.v "s/5'd0, LANE_COUNT\}/5'd0, 3'd2}/"
mutate lanes_1 scar_regs.v "s/5'd0, LANE_COUNT\}/5'd0, 3'd1}/"
mutate core_reset scar_regs.v "s|  // REQUEST SYNCHRONIZER|$core_count|; s/$config_term/{32{is_config_q & (core_resets < 1)}}/"
# The resets run asserts the core reset four times before its sweep
mutate sweep scar_regs.v "s|  // REQUEST SYNCHRONIZER|$core_count|; s/$config_term/{32{is_config_q & (core_resets < 5)}}/"
mutate apb_reset scar_apb_bridge.v "s|  // READ DATA|  reg apb_released = 1\x27b0;\n  reg config_lost = 1\x27b0;\n\n  always @(posedge rst_n) apb_released = 1\x27b1;\n  always @(negedge rst_n) if (apb_released) config_lost = 1\x27b1;\n\n  // READ DATA|; s/\{32\{respond\}\}/{32{respond & ~(config_lost && addr_q == 10\x27d3)}}/"
mutate refused_write scar_regs.v "s|  // READ DATA|  reg config_written = 1\x27b0;\n\n  always @(posedge clk) if (in_exec && write_q && is_config_q) config_written <= 1\x27b1;\n\n  // READ DATA|; s/$config_term/{32{is_config_q & ~config_written}}/"

# RUNS
# A case passes when make fails, exactly the expected runs fail, and each of them reports the message first.
# Arguments go on to make.
check() {
  local name=$1 target=$2 logs=$3 expected=$4 message=$5
  shift 5
  make --no-print-directory $target "$@" > $folder/$name.log 2>&1
  local status=$?
  local failing
  failing=$(grep -l '^BENCH FAIL' $logs/*.log 2>/dev/null | xargs -r -n 1 basename | sed 's/\.log$//' | sort | tr '\n' ' ')
  local wrong=0
  for log in $(grep -l '^BENCH FAIL' $logs/*.log 2>/dev/null); do
    grep -m 1 '^BENCH FAIL' $log | grep -qF -- "$message" || wrong=1
  done
  local line
  line=$(grep -h -m 1 '^BENCH FAIL' $logs/*.log 2>/dev/null | head -1)
  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && [ -z "$failing" ]; then
      echo "$name: passes"
      passed=$((passed + 1))
    else
      echo "$name: make ended with status $status, failing runs: $failing(see $folder/$name.log)"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && [ "$failing" = "$expected" ] && [ $wrong -eq 0 ]; then
    echo "$name: $failing: $line"
    passed=$((passed + 1))
  else
    echo "$name: make ended with status $status, failing runs: $failing, expected $expected with '$message' (see $folder/$name.log)"
    failed=$((failed + 1))
  fi
}

copy_files() {
  echo "$rtl_files" | sed "s|rtl/|$folder/$1/rtl/|g"
}

every_run="_test=bypass__seed=12 _test=enable__seed=7 _test=fault__seed=5 _test=framing__seed=10 _test=gap__seed=3 \
_test=overrun__seed=6 _test=pulse_limit__seed=11 _test=regs__seed=9 _test=resets__seed=8 _test=short_gap__seed=4 \
_test=stalls__seed=2 _test=workload__seed=1 "
resets_run="_test=resets__seed=8 "

for case in "revision_1|$every_run|after power-up: CONFIG is 0x00000101, expected 0x00000201" \
            "revision_0|$every_run|after power-up: CONFIG is 0x00000001, expected 0x00000201" \
            "lanes_2|$every_run|after power-up: CONFIG is 0x00000202, expected 0x00000201" \
            "core_reset|$resets_run|after a core reset in traffic: CONFIG is 0x00000000, expected 0x00000201" \
            "apb_reset|$resets_run|after an APB reset in traffic: CONFIG is 0x00000000, expected 0x00000201" \
            "sweep|$resets_run|core reset 0 cycles into a write: CONFIG is 0x00000000, expected 0x00000201" \
            "refused_write|_test=regs__seed=9 |after a refused write: CONFIG is 0x00000000, expected 0x00000201"; do
  IFS='|' read -r name runs message <<< "$case"
  check $name sim $folder/$name/sim "$runs" "$message" SIM_DIR=$folder/$name/sim RTL_FILES="$(copy_files $name)" "$@"
done

# OTHER LANE COUNTS
# The workload run alone, at two and four lanes. The cases of four lanes in the folder of two give a case whose
# lane count differs from +lanes while CONFIG agrees with it.
lanes=$folder/lanes
check lanes_good sim-lanes $lanes pass "" LANES_DIR=$lanes LANES_RUNS=workload=1 "$@"
check lanes_1 sim-lanes $lanes "L2_workload L4_workload " "after power-up: CONFIG is 0x00000201, expected 0x0000020" \
  LANES_DIR=$lanes LANES_RUNS=workload=1 LANES_RTL="$(copy_files lanes_1)" "$@"
check bench_count sim-lanes $lanes "L2_workload L4_workload " "expected 0x00000201" \
  LANES_DIR=$lanes LANES_RUNS=workload=1 LANES_BENCH=1 "$@"
swap=$folder/swap
mkdir -p $swap
cp -r $lanes/cases_L4 $swap/cases_L2
check case_count sim-lanes $swap "L2_workload " "case: workload was generated for 4 solver lanes but the bench runs at 2" \
  LANES_DIR=$swap LANES_COUNTS=2 LANES_RUNS=workload=1 "$@"

echo "$passed passed, $failed failed"
test $failed -eq 0
