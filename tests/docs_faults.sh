#!/bin/bash
# Bad inputs for the docs check (tests/check_docs.py): each copy must fail it with the expected message,
# and the checkout's own README must pass it first. Usage: tests/docs_faults.sh PYTHON [FOLDER]
set -u
python=${1:?usage: tests/docs_faults.sh PYTHON [FOLDER]}
folder=${2:-$(dirname "$0")/../build/docs_faults}
root=$(cd "$(dirname "$0")/.." && pwd)
check="$python $root/tests/check_docs.py"
rm -rf "$folder" && mkdir -p "$folder" || exit 1
failed=0

run_case() {
  local name=$1 expect=$2 message=$3
  shift 3
  $check "$@" > "$folder/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status, expected $expect"
  if [ "$status" -ne "$expect" ]; then
    echo "FAULT CASE $name: exit $status where $expect was expected"; failed=1
  elif ! grep -qF -- "$message" "$folder/$name.log"; then
    echo "FAULT CASE $name: no '$message' in the output"; failed=1
  fi
}

run_case good 0 "DOCS PASS" "$root/README.rst"
if [ "$failed" -ne 0 ]; then
  echo "the README does not pass, so the bad copies prove nothing"; exit 1
fi

# A list-table row with one cell too few: the last cell line of the table's second row is dropped
awk '/^\.\. list-table::/ { table = 1 } table && /^   \* - / { rows++ }
  table && rows == 2 && /^     - / { cells++; if (cells == 3) { table = 0; next } } { print }' \
  "$root/README.rst" > "$folder/broken_table.rst"
cmp -s "$root/README.rst" "$folder/broken_table.rst" && { echo "FAULT CASE broken_table: the copy is unchanged"; failed=1; }
run_case broken_table 1 "row 2 does not contain the same number of items as row 1" "$folder/broken_table.rst"

# A title whose underline is one character short
printf 'A title\n======\n\nText.\n' > "$folder/short_underline.rst"
run_case short_underline 1 "Title underline too short" "$folder/short_underline.rst"

# A reference to a target that the file does not hold
printf 'Title\n=====\n\nSee missing_target_.\n' > "$folder/unknown_target.rst"
run_case unknown_target 1 "Unknown target name" "$folder/unknown_target.rst"

# A file that is not there, and a folder with no .rst
run_case missing 1 "cannot read" "$folder/missing.rst"
mkdir -p "$folder/empty"
run_case empty_folder 1 "no .rst file found" "$folder/empty"

if [ "$failed" -ne 0 ]; then echo "DOCS FAULTS FAIL"; exit 1; fi
echo "DOCS FAULTS PASS"
