#!/usr/bin/env bash
# Usage: tests/faults/race_bad.sh [WORK_DIR] [SEEDS]
# Exits 0 only when scripts/race_sim.sh fails on an RTL copy whose handshake toggles clear at once.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work_dir="${1:-$root/build/race/fault}"
seeds="${2:-1 2 3 4 5 6 7 8}"

# FAULT
# Each side clears its own toggle on its own handshake reset, without waiting to see the other
# side in reset.
edits=(
  "acl_top_ring_stop.sv|    if (request_clear)|    if (ring_handshake_reset)"
  "acl_top_config.sv|    if (acknowledge_clear)|    if (core_handshake_reset)"
)

copy="$work_dir/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/*.sv "$copy/"
for edit in "${edits[@]}"; do
  IFS='|' read -r file line replacement <<< "$edit"

  # The line must exist exactly once, or the fault would not be planted.
  count=$(grep -cxF -- "$line" "$copy/$file" || true)
  if [ "$count" -ne 1 ]; then
    echo "race_bad: $file has the line '$line' $count times, expected once" >&2
    exit 2
  fi
  awk -v line="$line" -v replacement="$replacement" '$0 == line { print replacement; next } { print }' \
    "$copy/$file" > "$copy/$file.new"
  mv "$copy/$file.new" "$copy/$file"
done
diff -r "$root/rtl" "$copy" > "$work_dir/fault.diff"
if [ "$(grep -c '^[<>]' "$work_dir/fault.diff")" -ne 4 ]; then
  echo "race_bad: the copy differs from rtl/ in other than the two lines (see $work_dir/fault.diff)" >&2
  exit 2
fi

# RUNS
# The copy is caught when a run fails on a bench check and every run was judged. A build or run
# that cannot be judged is no catch.
status=0
"$root/scripts/race_sim.sh" --rtl "$copy" --out "$work_dir/sim" --seeds "$seeds" > "$work_dir/run.log" 2>&1 || status=$?
cat "$work_dir/run.log"
if [ "$status" -ne 1 ]; then
  echo "race_bad: the faulty copy gave exit $status, expected 1 (a bench failure and nothing unjudged)" >&2
  exit 1
fi
caught=""
for seed in $seeds; do
  if grep -q "^race [a-z_]* seed $seed: FAIL " "$work_dir/run.log"; then
    caught="$caught $seed"
  fi
done
echo "race_bad: the faulty copy fails $(grep -c ': FAIL ' "$work_dir/run.log") runs, with seeds$caught"
