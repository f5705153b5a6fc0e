#!/usr/bin/env bash
# Usage: tests/faults/slice_rules_bad.sh [WORK_DIR]
# Exits 0 only when scripts/slice_rules_sim.sh fails on an RTL copy whose COMMIT ignores the rule range.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work_dir="${1:-$root/build/slice_rules/fault}"

# FAULT
# The slice accepts every COMMIT while idle, whatever its rule.
file=acl_slice_config.sv
line="  assign commit_start = commit_access && !busy && int'(commit_rule) < RULES;"
replacement="  assign commit_start = commit_access && !busy;"

copy="$work_dir/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/*.sv "$copy/"

# The line must exist exactly once, or the fault would not be planted.
count=$(grep -cxF -- "$line" "$copy/$file" || true)
if [ "$count" -ne 1 ]; then
  echo "slice_rules_bad: $file has the line '$line' $count times, expected once" >&2
  exit 2
fi
awk -v line="$line" -v replacement="$replacement" '$0 == line { print replacement; next } { print }' \
  "$copy/$file" > "$copy/$file.new"
mv "$copy/$file.new" "$copy/$file"
diff -r "$root/rtl" "$copy" > "$work_dir/fault.diff"
if [ "$(grep -c '^[<>]' "$work_dir/fault.diff")" -ne 2 ]; then
  echo "slice_rules_bad: the copy differs from rtl/ in other than the one line (see $work_dir/fault.diff)" >&2
  exit 2
fi

# RUN
# The copy is caught when the bench fails on STATUS straight after an out-of-range COMMIT. A build
# or run that cannot be judged is no catch.
status=0
"$root/scripts/slice_rules_sim.sh" --rtl "$copy" --out "$work_dir/sim" > "$work_dir/run.log" 2>&1 || status=$?
grep -E '^(FAIL |slice-rules)' "$work_dir/run.log"
if [ "$status" -ne 1 ]; then
  echo "slice_rules_bad: the faulty copy gave exit $status, expected 1 (a bench failure)" >&2
  exit 1
fi
missed=""
for commit in "r=48 mask 000" "r=48 mask 001" "r=48 mask 3ff" "r=63 mask 000" "r=63 mask 001" "r=63 mask 3ff"; do
  grep -q "^FAIL $commit: STATUS [0-9a-f]* at c+4 " "$work_dir/run.log" || missed="$missed, $commit"
done
if [ -n "$missed" ]; then
  echo "slice_rules_bad: the faulty copy passes the STATUS check at c+4 for${missed#,}" >&2
  exit 1
fi
echo "slice_rules_bad: the copy without the rule compare fails $(grep -c '^FAIL ' "$work_dir/run.log") checks, STATUS at c+4 in every case"
