#!/usr/bin/env bash
# Usage: scripts/slice_rules_sim.sh [--rtl DIR] [--out DIR] [--revision a0|b1]
# Exits 0 when every check passes, 1 when the bench failed a check, 2 when the run could not be judged.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir="$root/rtl"
out_dir="$root/build/slice_rules/a0"
revision=a0

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    --revision) revision="$2"; shift 2 ;;
    *) echo "slice-rules: unknown argument $1" >&2; exit 2 ;;
  esac
done
case "$revision" in
  a0|b1) ;;
  *) echo "slice-rules: --revision takes a0 or b1" >&2; exit 2 ;;
esac

# TOOLS
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "slice-rules: $tool not found" >&2
    exit 2
  fi
done
version=$(iverilog -V 2>&1 || true)
version=${version%%$'\n'*}
case "$version" in
  "Icarus Verilog version 13."*) ;;
  *) echo "slice-rules: needs Icarus Verilog 13, found: $version" >&2; exit 2 ;;
esac

# SOURCES
# The RTL list is the slice's own, with the rtl/ prefix pointed at the chosen directory.
mkdir -p "$out_dir"
sources=$(python3 - "$root/designs/acl_slice.json" "$rtl_dir" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit("slice-rules: %s is outside rtl/" % name)
    print(os.path.join(sys.argv[2], name[len("rtl/"):]))
PY
)
for file in $sources; do
  [ -f "$file" ] || { echo "slice-rules: missing $file" >&2; exit 2; }
done

# COMPILE
rm -f "$out_dir/slice_rules.vvp" "$out_dir/sim.log"
if ! iverilog -g2012 -o "$out_dir/slice_rules.vvp" -s acl_slice_rules_tb \
    "$root"/models/*.sv $sources "$root/tb/acl_slice_rules_tb.sv" > "$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log" >&2
  echo "slice-rules: compile failed" >&2
  exit 2
fi

# SIMULATE
status=0
timeout 60 vvp -n "$out_dir/slice_rules.vvp" +revision="$revision" > "$out_dir/sim.log" 2>&1 || status=$?
cat "$out_dir/sim.log"

# VERDICT
# A pass needs the closing count with no failure and BENCH PASS. A failure needs FAIL lines and
# BENCH FAIL. Anything else, a crash or a timeout included, is unjudged.
log="$out_dir/sim.log"
counts=$(grep -E '^slice-rules: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
  echo "slice-rules ($revision): UNJUDGED, exit $status, ${counts:-no closing count} (see $log)" >&2
  exit 2
fi
if grep -qx 'BENCH PASS' "$log" && ! grep -q '^FAIL ' "$log" && [[ "$counts" =~ \ 0\ failed$ ]] \
    && ! [[ "$counts" =~ :\ 0\ passed ]]; then
  echo "slice-rules ($revision): PASS"
  exit 0
fi
if grep -qx 'BENCH FAIL' "$log" && grep -q '^FAIL ' "$log"; then
  echo "slice-rules ($revision): FAIL, $(grep -c '^FAIL ' "$log") checks failed (see $log)" >&2
  exit 1
fi
echo "slice-rules ($revision): UNJUDGED, no consistent verdict (see $log)" >&2
exit 2
