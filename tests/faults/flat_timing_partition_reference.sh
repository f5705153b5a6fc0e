#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The top SDC with its clk port budgets referenced to a register inside u_slice1, the latest of
# that partition, in place of the top's own register nearest its mean. Whatever the layout, the
# flat check must fail on it. A first option --work DIR moves the work folder; the others go to
# scripts/flat_timing.sh, for instance --levels DIR.
work=build/flat/faults/partition_reference
if [ "${1:-}" = --work ]; then
    work=$2
    shift 2
fi
mkdir -p "$work"
sed 's/^  set core_arrival \[::flat_port_reference clk\]$/  set core_arrival [::flat_partition_reference clk u_slice1]/' \
    constraints/acl_top.sdc > "$work/acl_top.sdc"
if cmp -s constraints/acl_top.sdc "$work/acl_top.sdc"; then
    echo "FAULT NOT MADE: no flat reference of clk in constraints/acl_top.sdc"
    exit 1
fi
cat > "$work/reference.tcl" <<'TCL'
# The latest register of one partition on a clock, recorded as the reference as the flat
# reference records its own.
proc ::flat_partition_reference {clock instance} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest ""
    dict for {pin corners} $pins {
        if {![string match $instance/* [sta::get_full_name $pin]]} {
            continue
        }
        set time [tcl::mathfunc::max {*}[dict values $corners]]
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time $pin]
        }
    }
    if {$latest eq ""} {
        error "no register of $instance on $clock"
    }
    set pin [lindex $latest 1]
    set ::clock_arrival::chosen($name,[sta::get_full_name $pin]) $pin
    return [list -clock $name -reference_pin $pin]
}
TCL
# The procedure is defined ahead of the SDC's own lines.
{ echo "source $PWD/$work/reference.tcl"; cat "$work/acl_top.sdc"; } > "$work/acl_top_fault.sdc"

scripts/flat_timing.sh --out "$work/fault" --corners slow --modes func --sdc "$work/acl_top_fault.sdc" "$@" \
    > "$work/fault.log" 2>&1
status=$?
grep '^FLAT ' "$work/fault.log"
if [ "$status" -ne 0 ] && grep -q '^FLAT slow/func .*port budgets referenced to a partition register' "$work/fault.log"; then
    echo "FAULT CAUGHT: exit $status"
    exit 0
fi
echo "FAULT MISSED: exit $status"
exit 1
