#!/usr/bin/env bash
# Usage: scripts/race_sim.sh [--rtl DIR] [--out DIR] [--seeds "1 2 ..."] [--jobs N]
# Exits 0 when every run passes, 1 when the bench failed a run, 2 when a run could not be judged.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir="$root/rtl"
out_dir="$root/build/race/design"
seeds="1 2 3 4 5 6 7 8"
jobs=2

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    --seeds) seeds="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    *) echo "race: unknown argument $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

# TOOLS
for tool in verilator make c++ python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "race: $tool not found" >&2
    exit 2
  fi
done

# Debian's Verilator 5.032 builds this bench, but its ring never moves and every run ends on the
# watchdog. Only the sign-off's own version is taken.
version=$(verilator --version 2>&1 || true)
case "$version" in
  "Verilator 5.046 "*) ;;
  *) echo "race: needs Verilator 5.046, found: $version" >&2; exit 2 ;;
esac

# SOURCES AND RUNS
# The RTL list and the reset runs' plusargs are the top's own. The synchronizer model takes the
# place of rtl/acl_sync.sv, which must be in the list, or the jitter would never act.
python3 - "$root/designs/acl_top.json" "$rtl_dir" "$root" "$out_dir" <<'PY'
import json, os, sys
design_file, rtl_dir, root, out_dir = sys.argv[1:]
design = json.load(open(design_file))
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit("race: %s is outside rtl/" % name)
    if name == "rtl/acl_sync.sv":
        files.append(os.path.join(root, "tb/acl_sync_jitter.sv"))
    else:
        files.append(os.path.join(rtl_dir, name[len("rtl/"):]))
if os.path.join(root, "tb/acl_sync_jitter.sv") not in files:
    sys.exit("race: rtl/acl_sync.sv is not in the design's files")
bench = [os.path.join(root, name) for name in design["bench"]["files"]]
runs = []
for entry in design["bench"]["plusargs"]:
    test = entry.split()[0]
    if test in ("+test=core_reset", "+test=ring_reset", "+test=resets"):
        runs.append(entry)
if len(runs) != 3:
    sys.exit("race: expected the core_reset, ring_reset and resets runs, found %d" % len(runs))
period = design["clocks"][0]["period_ns"]
with open(os.path.join(out_dir, "sources.txt"), "w") as out:
    out.write("\n".join(files + bench) + "\n")
with open(os.path.join(out_dir, "runs.txt"), "w") as out:
    for entry in runs:
        out.write("%s +period_ns=%s\n" % (entry, period))
PY
while read -r file; do
  [ -f "$file" ] || { echo "race: missing $file" >&2; exit 2; }
done < "$out_dir/sources.txt"
synchronizers=$(grep -hE '^\s*acl_sync\s' $(cat "$out_dir/sources.txt") | wc -l)

# BUILD
# The bench's main process becomes one coroutine of about 27 MB of C++, which the compiler had not
# finished optimising after 44 minutes. That file alone is built at -O0, and the rest, which holds
# the design's evaluation, at -O2. The precompiled header is built first at -O2, so that the last
# make does not take the -O0 object for stale.
obj="$out_dir/obj"
rm -rf "$obj"
log="$out_dir/build.log"
build() {
  verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module acl_tb --Mdir "$obj" -o acl_tb "$root"/models/*.sv $(cat "$out_dir/sources.txt") || return 1
  make -s -C "$obj" -f Vacl_tb.mk OPT_FAST=-O2 Vacl_tb__pch.h.fast.gch || return 1
  for source in $(find "$obj" -name 'Vacl_tb___024root__*.cpp' -size +4M -printf '%f\n'); do
    make -s -C "$obj" -f Vacl_tb.mk OPT_FAST=-O0 VK_PCH_I_FAST= "${source%.cpp}.o" || return 1
  done
  make -s -C "$obj" -f Vacl_tb.mk -j"$jobs" OPT_FAST=-O2 acl_tb || return 1
}
if ! build > "$log" 2>&1 || [ ! -x "$obj/acl_tb" ]; then
  tail -20 "$log" >&2
  echo "race: build failed (see $log)" >&2
  exit 2
fi

# SIMULATE
mkdir -p "$out_dir/logs"
rm -f "$out_dir"/logs/*
list="$out_dir/list.txt"
: > "$list"
while read -r plusargs; do
  test=${plusargs%% *}
  test=${test#+test=}
  for seed in $seeds; do
    echo "$test $seed $plusargs" >> "$list"
  done
done < "$out_dir/runs.txt"

run_one() {
  local test=$1 seed=$2
  shift 2
  local status=0
  (cd "$root" && timeout 180 "$obj/acl_tb" "$@" +sync_jitter=1 +sync_seed="$seed" +watchdog_ns=400000) \
    > "$out_dir/logs/${test}_$seed.log" 2>&1 || status=$?
  echo "$status" > "$out_dir/logs/${test}_$seed.status"
}
export -f run_one
export root obj out_dir
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$list"

# VERDICTS
# A run passes on BENCH PASS with no error and with the model's counts showing that changes took
# a third cycle. It fails on BENCH FAIL after a bench error line. Anything else is unjudged, and so
# is a run that ends on the watchdog, since a hang is no sign of the race.
passed=0
failed=0
broken=0
while read -r test seed _; do
  name="${test}_$seed"
  file="$out_dir/logs/$name.log"
  status=$(cat "$out_dir/logs/$name.status" 2>/dev/null || echo missing)
  lengthened=$(awk '/^sync jitter / { n += $(NF - 4) } END { print n + 0 }' "$file")
  instances=$(grep -c '^sync jitter ' "$file" || true)
  first_error=$(grep -m1 '^ERROR ' "$file" || true)
  if [ "$status" != 0 ]; then
    verdict="UNJUDGED exit $status"
    broken=$((broken + 1))
  elif grep -q '^%Error' "$file"; then
    verdict="UNJUDGED $(grep -m1 '^%Error' "$file")"
    broken=$((broken + 1))
  elif grep -q '^ERROR watchdog expired' "$file"; then
    verdict="UNJUDGED $(grep -m1 '^ERROR watchdog expired' "$file")"
    broken=$((broken + 1))
  elif [ "$instances" -ne "$synchronizers" ] || [ "$lengthened" -eq 0 ]; then
    verdict="UNJUDGED jitter not seen ($instances synchronizers, $lengthened changes lengthened)"
    broken=$((broken + 1))
  elif grep -qx 'BENCH PASS' "$file" && ! grep -q 'BENCH FAIL' "$file" && [ -z "$first_error" ]; then
    verdict="PASS ($lengthened changes lengthened)"
    passed=$((passed + 1))
  elif grep -qx 'BENCH FAIL' "$file" && [ -n "$first_error" ]; then
    verdict="FAIL $first_error"
    failed=$((failed + 1))
  else
    verdict="UNJUDGED no verdict line"
    broken=$((broken + 1))
  fi
  echo "race $test seed $seed: $verdict"
done < "$list"

echo "race: $((passed + failed + broken)) runs, $passed passed, $failed failed, $broken unjudged"
if [ "$broken" -ne 0 ]; then
  exit 2
elif [ "$failed" -ne 0 ]; then
  exit 1
fi
exit 0
