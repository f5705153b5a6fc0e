#!/usr/bin/env bash
# Usage: eco/tb/run_b1_bench.sh --tree DIR --out DIR [--rtl DIR] [--netlists "FILE ..."] [--expect b1|a0]
#        [--suite] [--a0-suite]
set -euo pipefail

bench_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$bench_dir/../.." && pwd)
tree=""
out=""
rtl_dir=""
netlists=""
expect="b1"
suite=0
a0_suite=0
while [ $# -gt 0 ]; do
  case "$1" in
    --tree) tree=$(cd "$2" && pwd); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --netlists) netlists="$2"; shift 2 ;;
    --expect) expect="$2"; shift 2 ;;
    --suite) suite=1; shift ;;
    --a0-suite) a0_suite=1; shift ;;
    *) echo "b1 bench: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ -n "$tree" ] && [ -n "$out" ] || { echo "b1 bench: --tree and --out are needed" >&2; exit 2; }
case "$expect" in b1|a0) ;; *) echo "b1 bench: --expect takes b1 or a0" >&2; exit 2 ;; esac
rtl_dir=${rtl_dir:-$tree/rtl}
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary="$out/summary.txt"
: > "$summary"

# TOOLS
tools="verilator python3"
[ -n "$netlists" ] && tools="$tools yosys"
for tool in $tools; do
  command -v "$tool" >/dev/null || { echo "b1 bench: $tool not found" >&2; exit 2; }
done
# The tree must hold this checkout's patches, so that its model and A0 bench are the ones under
# test. The directed benches themselves are taken from this checkout.
for patch in "$root"/eco/b1_*.patch; do
  if ! cmp -s "$patch" "$tree/eco/$(basename "$patch")"; then
    echo "b1 bench: $tree was made from another $(basename "$patch"); make it again (make b1-tree)" >&2
    exit 2
  fi
done
if ! grep -q '^REVISIONS' "$tree/model/acl_model.py" || ! grep -q 'revision_b1' "$tree/tb/acl_tb.sv"; then
  echo "b1 bench: the model or the A0 bench in $tree has no revision option" >&2
  exit 2
fi

# CASES
# The directed programs and the B1 workload come from the tree's model.
python3 "$bench_dir/gen_b1_cases.py" --tree "$tree" --out "$out/cases"
(cd "$tree" && python3 model/gen_cases.py --revision b1 --out "$out/cases")

# SOURCES
# A netlist replaces the RTL of the partition it defines. acl_sync and acl_clock_gate stay, since
# the top instantiates them too.
sources() {
  python3 - "$tree/designs" "$rtl_dir" "$1" $netlists <<'PY'
import json, os, re, sys
designs, rtl_dir, level = sys.argv[1:4]
def files(name):
    return json.load(open(os.path.join(designs, name + ".json")))["files"]
shared = set(files("acl_slice")) & set(files("acl_frontend"))
chosen = files(level)
replaced = []
netlists = []
for netlist in sys.argv[4:]:
    match = re.search(r"^\s*module\s+(\w+)", open(netlist).read(), re.M)
    if not match or match[1] not in ("acl_slice", "acl_frontend"):
        sys.exit("b1 bench: %s defines no acl_slice or acl_frontend" % netlist)
    if match[1] == level or level == "acl_top":
        replaced += [name for name in files(match[1]) if name not in shared]
        netlists.append(os.path.abspath(netlist))
for name in chosen:
    if name not in replaced:
        print(os.path.join(rtl_dir, name[len("rtl/"):]))
for netlist in netlists:
    print(netlist)
PY
}

models="$tree/models/fakeram_256x64.sv $tree/models/fakeram7_128x64.sv $tree/models/ICGx1_ASAP7_75t_L.sv"
if [ -n "$netlists" ]; then
  for netlist in $netlists; do
    [ -f "$netlist" ] || { echo "b1 bench: netlist $netlist not found" >&2; exit 2; }
  done

  # Cell models are made from the kit's typical LVT Liberty, with no delay, as the sign-off
  # bench takes them. The clock gate has no function there and uses the project's model.
  library="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
  mkdir -p "$out/cells"
  liberty=""
  for group in AO OA SIMPLE INVBUF; do
    zcat "$library"/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib.gz > "$out/cells/$group.lib"
    liberty="$liberty $out/cells/$group.lib"
  done
  cp "$library"/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib "$out/cells/SEQ.lib"
  yosys -q -l "$out/cells/yosys.log" -p "read_liberty -ignore_miss_func $liberty $out/cells/SEQ.lib; \
    write_verilog -noattr $out/cells/cells.v"
  models="$models $out/cells/cells.v"
fi

# BUILD AND RUN
verilate() {
  local name=$1 top=$2 optimize=$3
  shift 3
  mkdir -p "$out/$name"
  echo "$name: $*" > "$out/$name/sources.txt"
  if ! nice -n 10 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      --timescale 1ns/1ps --output-split 20000 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize OPT_SLOW=-O0" \
      -I"$bench_dir" --Mdir "$out/$name/obj" --top-module "$top" -o bench \
      $models "$@" > "$out/$name/build.log" 2>&1; then
    tail -20 "$out/$name/build.log" >&2
    echo "b1 bench: build of $name failed (see $out/$name/build.log)" >&2
    exit 1
  fi
}

passed=0
failed=0
verdict() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $1${3:+ ($3)}" | tee -a "$summary"
  fi
}

# A B1 run passes on BENCH PASS. An A0 run must fail in every B1-only check and in no common one.
judge() {
  local name=$1 log=$2 status=$3
  local counts
  counts=$(grep '^CHECKS ' "$log" | tail -1 || true)
  if [ -z "$counts" ]; then
    verdict "$name" fail "no CHECKS line, exit $status"
    return
  fi
  if [ "$expect" = b1 ]; then
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      verdict "$name" pass
    else
      verdict "$name" fail "$counts"
    fi
    return
  fi
  read -r common_missed common_total b1_missed b1_total < <(echo "$counts" |
    sed -E 's/^CHECKS common ([0-9]+) of ([0-9]+) missed, b1-only ([0-9]+) of ([0-9]+) missed.*/\1 \2 \3 \4/')
  if grep -q 'BENCH FAIL' "$log" && [ "$common_missed" -eq 0 ] && [ "$b1_total" -gt 0 ] \
      && [ "$b1_missed" -eq "$b1_total" ]; then
    verdict "$name" pass "$counts"
    echo "  $counts" >> "$summary"
  else
    verdict "$name" fail "$counts"
  fi
}

run() {
  local name=$1
  shift
  local status=0
  (cd "$tree" && nice -n 10 "$out/$name/obj/bench" "$@" +period_ns=0.8888) > "$out/$name/run.log" 2>&1 || status=$?
  judge "$name" "$out/$name/run.log" "$status"
}

# shellcheck disable=SC2046
verilate slice acl_b1_slice_tb -O1 $(sources acl_slice) "$bench_dir/acl_b1_slice_tb.sv"
run slice +cases="$out/cases"
# shellcheck disable=SC2046
verilate top acl_b1_tb -O1 $(sources acl_top) "$bench_dir/acl_b1_tb.sv"
run top +cases="$out/cases"

# A0 SUITE
# The A0 bench's own runs, with the B1 scoreboard (--suite) or as A0 wrote them (--a0-suite, which
# only lists where the B1 design differs).
suite_runs() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$tree/designs/acl_top.json"
}
if [ "$suite" -eq 1 ] || [ "$a0_suite" -eq 1 ]; then
  # The A0 bench's main process becomes one coroutine of 300,000 lines, which gcc takes over an
  # hour to compile at -O1 and 80 s at -O0.
  # shellcheck disable=SC2046
  verilate suite acl_tb -O0 $(sources acl_top) "$tree/tb/acl_tb.sv"
fi
if [ "$suite" -eq 1 ]; then
  while read -r plusargs; do
    name="suite ${plusargs%% *}"
    status=0
    # shellcheck disable=SC2086
    (cd "$tree" && nice -n 10 "$out/suite/obj/bench" $plusargs +revision=b1 +cases="$out/cases" \
      +period_ns=0.8888) > "$out/suite/${plusargs%% *}.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$out/suite/${plusargs%% *}.log" \
        && ! grep -q 'BENCH FAIL' "$out/suite/${plusargs%% *}.log"; then
      verdict "$name +revision=b1" pass
    else
      verdict "$name +revision=b1" fail "$(grep -m1 '^ERROR' "$out/suite/${plusargs%% *}.log" || echo "exit $status")"
    fi
  done < <(suite_runs)
fi
if [ "$a0_suite" -eq 1 ]; then
  while read -r plusargs; do
    log="$out/suite/a0.${plusargs%% *}.log"
    status=0
    # shellcheck disable=SC2086
    (cd "$tree" && nice -n 10 "$out/suite/obj/bench" $plusargs +period_ns=0.8888) > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "NOTE a0 expectations ${plusargs%% *}: pass" >> "$summary"
    else
      echo "NOTE a0 expectations ${plusargs%% *}: fail, $(grep -c '^ERROR' "$log" || true) errors, first: $(grep -m1 '^ERROR' "$log" || echo "exit $status")" >> "$summary"
    fi
  done < <(suite_runs)
fi

echo "b1 bench ($expect expected): $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
