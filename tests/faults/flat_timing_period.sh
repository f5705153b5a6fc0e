#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The top SDC with the core clock cut from 888.8 to 600 ps. A first option --work DIR moves the
# work folder; the others go to scripts/flat_timing.sh, for instance --levels DIR, or --placed
# --estimate before the final runs exist.
work=build/flat/faults/period
if [ "${1:-}" = --work ]; then
    work=$2
    shift 2
fi
mkdir -p "$work"
sed 's/^\( *set core_period\) 888\.8$/\1 600.0/' constraints/acl_top.sdc > "$work/acl_top.sdc"
if ! grep -q 'set core_period 600.0' "$work/acl_top.sdc"; then
    echo "FAULT NOT MADE: no core_period 888.8 in constraints/acl_top.sdc"
    exit 1
fi

# BASELINE AND FAULT
scripts/flat_timing.sh --out "$work/baseline" --corners slow --modes func "$@" > "$work/baseline.log" 2>&1
scripts/flat_timing.sh --out "$work/fault" --corners slow --modes func --sdc "$work/acl_top.sdc" "$@" \
    > "$work/fault.log" 2>&1
status=$?
grep '^FLAT ' "$work/baseline.log" "$work/fault.log"

# The fault must fail on setup, and by more than the baseline does, so that the cut is what failed it.
baseline=$(cut -f3 "$work/baseline/slow.func/result.tsv" 2>/dev/null)
fault=$(cut -f3 "$work/fault/slow.func/result.tsv" 2>/dev/null)
if [ "$status" -ne 0 ] && grep -q '^FLAT slow/func .*negative setup slack' "$work/fault.log" \
    && awk -v baseline="$baseline" -v fault="$fault" \
        'BEGIN { exit !(baseline != "" && fault != "" && fault + 100 < baseline) }'; then
    echo "FAULT CAUGHT: setup $fault ps at 600 ps against $baseline ps at 888.8 ps, exit $status"
    exit 0
fi
echo "FAULT MISSED: exit $status, setup $fault ps against $baseline ps"
exit 1
