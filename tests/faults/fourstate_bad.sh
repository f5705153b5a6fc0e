#!/usr/bin/env bash
# Usage: tests/faults/fourstate_bad.sh [WORK_DIR]
# Exits 0 only when scripts/fourstate_sim.sh fails on every RTL copy with one reset removed.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work_dir="${1:-$root/build/fourstate_bad}"

# FAULTS
# file, reset line to replace by an empty statement, output that must go unknown
faults=(
  "acl_top_result.sv|      line_valid <= '0;|result_valid"
  "acl_top_ring_stop.sv|      line_valid <= '0;|ring_out_valid"
)

caught=0
for fault in "${faults[@]}"; do
  IFS='|' read -r file line output <<< "$fault"
  name=${file%.sv}
  copy="$work_dir/$name/rtl"
  rm -rf "$work_dir/$name"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy/"

  # The line must exist exactly once, or the fault would not be planted.
  count=$(grep -cxF -- "$line" "$copy/$file" || true)
  if [ "$count" -ne 1 ]; then
    echo "fourstate_bad: $file has the reset line $count times, expected once" >&2
    exit 2
  fi
  awk -v line="$line" '$0 == line { print "      ;"; next } { print }' "$copy/$file" > "$copy/$file.new"
  mv "$copy/$file.new" "$copy/$file"

  if "$root/scripts/fourstate_sim.sh" --rtl "$copy" --out "$work_dir/$name/sim" > "$work_dir/$name/run.log" 2>&1; then
    echo "fourstate_bad: $file without its valid reset passed" >&2
    exit 1
  fi
  if ! grep -q "ERROR.*$output" "$work_dir/$name/sim/sim.log"; then
    echo "fourstate_bad: $file failed, but not on $output (see $work_dir/$name/run.log)" >&2
    exit 1
  fi
  echo "fourstate_bad: $file without its valid reset fails on $output"
  caught=$((caught + 1))
done

echo "fourstate_bad: $caught of ${#faults[@]} faults caught"
