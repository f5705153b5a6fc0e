#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# A copy of the levels whose slice SPEF lacks its first 20 nets. Options --work DIR and --levels DIR
# (build/signoff by default, which must hold parasitics).
levels=build/signoff
work=build/flat/faults/spef
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --levels) levels=$2; shift 2 ;;
        *) echo "FAULT NOT MADE: unknown option $1"; exit 1 ;;
    esac
done
rm -rf "$work"
for level in acl_top acl_slice acl_frontend; do
    mkdir -p "$work/levels/$level/layout" "$work/levels/$level/parasitics"
    ln -s "$(realpath "$levels/$level/layout/final.v")" "$work/levels/$level/layout/final.v"
    [ -e "$levels/$level/parasitics/SS.spef" ] \
        && ln -s "$(realpath "$levels/$level/parasitics/SS.spef")" "$work/levels/$level/parasitics/SS.spef"
done
rm -f "$work/levels/acl_slice/parasitics/SS.spef"
awk '/^\*D_NET/ { nets++ } nets < 1 || nets > 20' "$levels/acl_slice/parasitics/SS.spef" \
    > "$work/levels/acl_slice/parasitics/SS.spef"

scripts/flat_timing.sh --levels "$work/levels" --out "$work/run" --corners slow --modes func > "$work/run.log" 2>&1
status=$?
grep '^FLAT ' "$work/run.log"

if [ "$status" -ne 0 ] && grep -q '^FLAT slow/func .*unannotated nets' "$work/run.log"; then
    echo "FAULT CAUGHT: exit $status"
    exit 0
fi
echo "FAULT MISSED: exit $status"
exit 1
