#!/bin/bash
# The near-failing count of flow/slack_classes.py against bad listings: one endpoint moved below 0.1 ns must fail
# the limit, and a line that is not 'slack startpoint endpoint', or an empty listing, must stop the report. The
# layout's own listing must pass.
set -u
cd "$(dirname "$0")/.."
listing=$1
limit=$2
out=${3:-build/slack_classes_faults}
rm -rf $out
mkdir -p $out

# The best-placed endpoint moved to 0.05 ns
sort -g $listing | awk 'NR == 1 {$1 = "0.050"} {print}' > $out/near.txt
# A line cut short
sed '1s/ [^ ]*$//' $listing > $out/short.txt
# Nothing listed
: > $out/empty.txt

status=0
check() {
  local name=$1 file=$2 expected=$3 message=$4
  python3 flow/slack_classes.py $file --near-limit $limit > $out/$name.log 2>&1
  local result=$?
  local line
  line=$(grep -F -m 1 -- "$message" $out/$name.log)
  if [ $expected = pass ] && [ $result -eq 0 ] && [ -n "$line" ]; then
    echo "$name: passes: $line"
  elif [ $expected = fail ] && [ $result -ne 0 ] && [ -n "$line" ]; then
    echo "$name: fails as it should: $line"
  else
    echo "$name: exit $result, expected to $expected with '$message'"
    status=1
  fi
}
check layout $listing pass "PASS near failing"
check near $out/near.txt fail "FAIL near failing"
check short $out/short.txt fail "is not 'slack startpoint endpoint'"
check empty $out/empty.txt fail "lists no endpoint"
exit $status
