#!/bin/bash
set -u
cd "$(dirname "$0")/.."
views=build/views
bad=build/views_bad_timing

for file in scar.lef scar.gds scar.v scar.pg.v scar_func.sdc scar_shift.sdc scar_slow.lib scar_fast.lib \
    scar_shift_slow.lib scar_shift_fast.lib; do
  test -f $views/$file || { echo "$views/$file is missing: run make views first"; exit 1; }
done
rm -rf $bad
mkdir -p $bad

# BAD COPIES
# Each folder links every view but the one that it leaves out or replaces
link_views() {
  local folder=$bad/$1 file
  mkdir -p $folder
  for file in $views/*; do
    [ "$(basename "$file")" = "$2" ] || ln -s "$(realpath "$file")" $folder/
  done
}

# Copy of a Liberty view whose pins matching a pattern lose their timing groups, or have one text replaced by another
edit_liberty() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, pattern, *replacement = sys.argv[1:]
pin_start = re.compile(r'\s*pin\s*\(\s*"?(' + pattern + r')"?\s*\)\s*\{')
timing_start = re.compile(r"\s*timing\s*\(\s*\)\s*\{")
kept = []
depth = 0
pin_depth = None
timing_depth = None
edits = 0
for line in open(source):
    if pin_depth is None and pin_start.match(line):
        pin_depth = depth
    elif pin_depth is not None and timing_depth is None and not replacement and timing_start.match(line):
        timing_depth = depth
        edits += 1
    dropped = timing_depth is not None
    if pin_depth is not None and replacement and replacement[0] in line:
        line = line.replace(*replacement)
        edits += 1
    depth += line.count("{") - line.count("}")
    if not dropped:
        kept.append(line)
    if timing_depth is not None and depth == timing_depth:
        timing_depth = None
    if pin_depth is not None and depth == pin_depth:
        pin_depth = None
if not edits:
    sys.exit(f"{source}: nothing to change in the pins {pattern}")
with open(target, "w") as output:
    output.writelines(kept)
EOF
}

link_views no_scan_out_arcs scar_shift_slow.lib
edit_liberty $views/scar_shift_slow.lib $bad/no_scan_out_arcs/scar_shift_slow.lib 'scan_out\[\d+\]' || exit 1

link_views no_scan_en_arcs scar_shift_fast.lib
edit_liberty $views/scar_shift_fast.lib $bad/no_scan_en_arcs/scar_shift_fast.lib 'scan_en' || exit 1

# Chain 15 shifts on pclk; its input is moved to clk
link_views chain_clock scar_shift_slow.lib
edit_liberty $views/scar_shift_slow.lib $bad/chain_clock/scar_shift_slow.lib 'scan_in\[15\]' \
  'related_pin : "pclk"' 'related_pin : "clk"' || exit 1

# The shift view handed over as the functional one
link_views functional_scan_arcs scar_slow.lib
sed 's/^library (scar_shift_slow)/library (scar_slow)/' $views/scar_shift_slow.lib > $bad/functional_scan_arcs/scar_slow.lib
grep -q '^library (scar_slow)' $bad/functional_scan_arcs/scar_slow.lib || { echo "scar_shift_slow.lib names no library scar_shift_slow"; exit 1; }

link_views missing_shift_view scar_shift_fast.lib

# READ-BACK
# The views must pass and every copy must fail with its own message. Arguments go on to make.
passed=0
failed=0
check() {
  local name=$1 folder=$2 expected=$3 message=$4
  make --no-print-directory views-check VIEWS_DIR=$folder VIEWS_CHECK_DIR=$bad/$name/check "${@:5}" \
    > $bad/$name.log 2>&1
  local status=$?
  local line
  line=$(grep -F -m 1 -- "$message" $bad/$name.log)
  if [ $((status != 0)) -eq "$expected" ] && [ -n "$line" ]; then
    echo "$name: ${line#"${line%%[![:space:]]*}"}"
    passed=$((passed + 1))
  else
    echo "$name: make ended with status $status without '$message' (see $bad/$name.log)"
    failed=$((failed + 1))
  fi
}

check views $views 0 "Result: PASS" "$@"
check no_scan_out_arcs $bad/no_scan_out_arcs 1 "shift_slow Liberty (timer): scan_out[0] has no clock-to-output arc" "$@"
check no_scan_en_arcs $bad/no_scan_en_arcs 1 "shift_fast Liberty (timer): scan_en has no setup arc" "$@"
check chain_clock $bad/chain_clock 1 "shift_slow Liberty (timer): scan_in[15] has setup on clk, scan_out[15] leaves on pclk" "$@"
check functional_scan_arcs $bad/functional_scan_arcs 1 "which functional mode holds constant" "$@"
check missing_shift_view $bad/missing_shift_view 1 "scar_shift_fast.lib" "$@"

echo "$passed passed, $failed failed"
test $failed -eq 0
