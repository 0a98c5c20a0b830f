#!/bin/bash
# Trial with a forced failure: the routing stage from the layout's global route, with a copy of the flow whose RAM
# offset window (2.5 to 2.6 ns) no trim can reach, must stop with the skew trim's error. It takes a detailed route.
set -u
cd "$(dirname "$0")/.."
flow=${1:-build/flow}
out=${2:-build/ram_offset_stop}
rm -rf $out
mkdir -p $out/run
cp -r flow $out/flow
sed -i 's/^set ram_offset_low .*/set ram_offset_low 2.5/; s/^set ram_offset_high .*/set ram_offset_high 2.6/' $out/flow/config.tcl
grep -q '^set ram_offset_low 2.5$' $out/flow/config.tcl && grep -q '^set ram_offset_high 2.6$' $out/flow/config.tcl \
  || { echo "ram_offset_stop: the window was not set in the copy"; exit 1; }
ln -s $(realpath $flow/5_1_global_route.odb) $out/run/5_1_global_route.odb

make --no-print-directory route-trial TRIAL_FLOW=$out/flow TRIAL_OUT=$out/run > $out/trial.log 2>&1
result=$?
line=$(grep -h -m 1 "RAM offsets .* leave the window" $out/trial.log $out/run/route.log)
if [ $result -ne 0 ] && [ -n "$line" ] && [ ! -e $out/run/5_route.odb ]; then
  echo "ram_offset_stop: the routing stage stops as it should: $line"
  grep -h "^RAM offsets" $out/run/reports/5_route_skew_trim.rpt
  exit 0
fi
echo "ram_offset_stop: exit $result, no stop on the RAM offset window"
exit 1
