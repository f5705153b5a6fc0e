#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The top SDC with its flat reference taken out, so that the port budgets follow the mean of every
# register in the flat netlist: the check must fail on the reference's offset from the top's own
# mean (or on a reference inside a partition). A first option --work DIR moves the work folder;
# the others go to scripts/flat_timing.sh, for instance --levels DIR.
work=build/flat/faults/reference
if [ "${1:-}" = --work ]; then
    work=$2
    shift 2
fi
mkdir -p "$work"
sed 's/\[info commands ::flat_port_reference\] ne ""/0/' constraints/acl_top.sdc > "$work/acl_top.sdc"
if cmp -s constraints/acl_top.sdc "$work/acl_top.sdc"; then
    echo "FAULT NOT MADE: no flat reference in constraints/acl_top.sdc"
    exit 1
fi

scripts/flat_timing.sh --out "$work/fault" --corners slow --modes func --sdc "$work/acl_top.sdc" "$@" \
    > "$work/fault.log" 2>&1
status=$?
grep '^FLAT ' "$work/fault.log"
if [ "$status" -ne 0 ] && grep -qE '^FLAT slow/func .*(port budgets referenced to a partition register|port reference off the top.s mean arrival)' "$work/fault.log"; then
    echo "FAULT CAUGHT: exit $status"
    exit 0
fi
echo "FAULT MISSED: exit $status"
exit 1
