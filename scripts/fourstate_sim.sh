#!/usr/bin/env bash
# Usage: scripts/fourstate_sim.sh [--rtl DIR] [--out DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir="$root/rtl"
out_dir="$root/build/fourstate"

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    *) echo "fourstate: unknown argument $1" >&2; exit 2 ;;
  esac
done

# TOOLS
for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "fourstate: $tool not found" >&2
    exit 2
  fi
done
version=$(iverilog -V 2>&1 || true)
version=${version%%$'\n'*}
case "$version" in
  "Icarus Verilog version 13."*) ;;
  *) echo "fourstate: needs Icarus Verilog 13, found: $version" >&2; exit 2 ;;
esac

# SOURCES
# The RTL list is the top's own, with the rtl/ prefix pointed at the chosen directory.
mkdir -p "$out_dir"
sources=$(python3 - "$root/designs/acl_top.json" "$rtl_dir" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit("fourstate: %s is outside rtl/" % name)
    print(os.path.join(sys.argv[2], name[len("rtl/"):]))
PY
)
for file in $sources; do
  [ -f "$file" ] || { echo "fourstate: missing $file" >&2; exit 2; }
done

# COMPILE
if ! iverilog -g2012 -o "$out_dir/fourstate.vvp" -s fourstate_tb \
    "$root"/models/*.sv $sources "$root/tb/fourstate_tb.sv" > "$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log" >&2
  echo "fourstate: compile failed" >&2
  exit 1
fi

# SIMULATE
status=0
vvp -n "$out_dir/fourstate.vvp" > "$out_dir/sim.log" 2>&1 || status=$?
cat "$out_dir/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^FOURSTATE PASS$' "$out_dir/sim.log" || grep -q 'FOURSTATE FAIL' "$out_dir/sim.log"; then
  echo "fourstate: FAIL (see $out_dir/sim.log)" >&2
  exit 1
fi
echo "fourstate: PASS"
