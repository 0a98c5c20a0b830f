#!/bin/bash
# The sample-path unit bench's stream-hold checks must fail on a copy of the RTL whose stream data gate is held open,
# and pass on the checkout's own. Usage: tests/stream_hold_fault.sh [FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/stream_hold_fault}
rm -rf "$folder" && mkdir -p "$folder/copy" || exit 1
cp -r "$root/rtl" "$root/tb" "$root/model" "$folder/copy/" || exit 1
sed -i 's/^    \.enable  (smp_in_valid),$/    .enable  (1'"'"'b1),/' "$folder/copy/rtl/scar_stream_in.v"
if ! grep -q "\.enable  (1'b1)," "$folder/copy/rtl/scar_stream_in.v"; then
  echo "STREAM HOLD FAULT FAIL: the gate's enable was not found in rtl/scar_stream_in.v"; exit 1
fi
failed=0
make -C "$root" --no-print-directory unit UNIT_BENCHES=sample_path UNIT_DIR="$folder/good" > "$folder/good.log" 2>&1 \
  || { echo "the checkout's own RTL fails the bench, so the bad copy proves nothing"; tail -5 "$folder/good.log"; exit 1; }
echo "== good: sample_path passes"
make -C "$root" --no-print-directory unit UNIT_BENCHES=sample_path UNIT_DIR="$folder/open" UNIT_SOURCES="$folder/copy" \
  > "$folder/open.log" 2>&1 && { echo "FAULT CASE open_gate: the bench passed"; failed=1; }
if grep -q "loaded without a beat" "$folder/open/sample_path.log" 2>/dev/null; then
  echo "== open_gate: sample_path fails with 'loaded without a beat'"
else
  echo "FAULT CASE open_gate: no 'loaded without a beat' in $folder/open/sample_path.log"; failed=1
fi
if [ "$failed" -ne 0 ]; then echo "STREAM HOLD FAULT FAIL"; exit 1; fi
echo "STREAM HOLD FAULT PASS"
