#!/bin/bash
# The floorplan check against bad inputs: each stage's limits must catch a region made denser than its limit, and
# a database of no known stage must fail. The layout's own databases must pass.
set -u
cd "$(dirname "$0")/.."
flow=${1:-build/flow}
out=${2:-build/floorplan_faults}
rm -rf $out
mkdir -p $out/route $out/place $out/unknown

status=0
check() {
  local name=$1 db=$2 expected=$3 message=$4
  make --no-print-directory floorplan-check-one CHECK_DB=$db > $out/$name.log 2>&1
  local result=$?
  local line
  line=$(grep -F -m 1 -- "$message" $out/$name.log)
  if [ $expected = pass ] && [ $result -eq 0 ] && grep -q "^check_floorplan: .* 0 failed" $out/$name.log; then
    echo "$name: passes"
  elif [ $expected = fail ] && [ $result -ne 0 ] && [ -n "$line" ]; then
    echo "$name: fails as it should: $line"
  else
    echo "$name: exit $result, expected to $expected with '$message'"
    status=1
  fi
}
crowd() {
  make --no-print-directory floorplan-crowd CROWD_IN=$1 CROWD_OUT=$2 CROWD_REGION=$3 > $2.log 2>&1 \
    || { echo "could not write $2"; cat $2.log; status=1; }
}

crowd $flow/5_route.odb $out/route/5_route.odb band_east_2
crowd $flow/3_place.odb $out/place/3_place.odb centre
cp $flow/4_cts.odb $out/unknown/4_cts_copy.odb

check route_clean $flow/5_route.odb pass ""
check route_crowded $out/route/5_route.odb fail "FAIL utilization/5_route/band_east_2"
check place_crowded $out/place/3_place.odb fail "FAIL utilization/3_place/centre"
check unknown_stage $out/unknown/4_cts_copy.odb fail "no utilization limits for a database named 4_cts_copy"
exit $status
