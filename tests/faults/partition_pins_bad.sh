#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# The argument is the work folder. PINS_NETLIST, PINS_SPEF (at SS) and PINS_VIEWS name the inputs.
work=${1:-build/pins/faults}
netlist=${PINS_NETLIST:-build/signoff/acl_top/layout/final.v}
spef=${PINS_SPEF:-build/signoff/acl_top/parasitics/SS.spef}
views=${PINS_VIEWS:-build/views}
rm -rf "$work"
mkdir -p "$work"

session() {
    local name=$1
    shift
    env PINS_CORNER=SS PINS_NETLIST="$netlist" PINS_SPEF="$spef" PINS_VIEWS="$views" PINS_OUT="$work/$name" "$@" \
        openroad -no_init -no_splash -threads 2 -exit scripts/check_partition_pins.tcl > "$work/$name.log" 2>&1
}

verdict() {
    awk -F'\t' -v pin="$2" '$2 == pin { print $12 }' "$work/$1/pins.tsv" 2>/dev/null
}

missed=0
report() {
    echo "$1"
    case $1 in FAULT\ CAUGHT*) ;; *) missed=1 ;; esac
}

# BASELINE
session baseline
status=$?
grep '^PINS ' "$work/baseline.log"
if [ $status -gt 1 ] || [ ! -s "$work/baseline/pins.tsv" ]; then
    echo "FAULT NOT MADE: the baseline session did not run, exit $status, see $work/baseline.log"
    exit 1
fi
read -r pin net slew < <(awk -F'\t' 'NR > 1 && $12 == "ok" { print $2 "\t" $4 "\t" $10; exit }' "$work/baseline/pins.tsv")
if [ -z "${pin:-}" ]; then
    echo "FAULT NOT MADE: no partition pin within the limit in the baseline"
    exit 1
fi
echo "worst passing pin $pin on net $net, $slew ps"

# RAISED CAPACITANCE
# The worst passing pin's net gets four times its capacitance, ground and coupling. SPEF names
# escape their brackets and dots.
awk -v net="$net" -v factor=4 -v report="$work/raised.count" '
    function bare(name) { gsub(/\\/, "", name); return name }
    $1 == "*NAME_MAP" { mapping = 1; print; next }
    mapping && NF == 2 && $1 ~ /^\*[0-9]+$/ { if (bare($2) == net) key = $1; print; next }
    $1 == "*D_NET" {
        mapping = 0
        inside = ($2 == key || bare($2) == net)
        if (inside) { $3 = sprintf("%g", $3 * factor); changed++ }
        print; next
    }
    inside && /^\*CAP/ { caps = 1; print; next }
    inside && /^\*(RES|END)/ { caps = 0; if (/^\*END/) inside = 0; print; next }
    inside && caps && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = sprintf("%g", $NF * factor); changed++ }
    { print }
    END { print changed + 0 > report }
' "$spef" > "$work/raised.spef"
if [ "$(cat "$work/raised.count")" -lt 2 ]; then
    report "FAULT NOT MADE: net $net not found in $spef"
else
    session raised PINS_SPEF="$work/raised.spef"
    status=$?
    grep '^PINS ' "$work/raised.log"
    if [ $status -eq 1 ] && [ "$(verdict raised "$pin")" = OVER ]; then
        report "FAULT CAUGHT: $pin over the limit with the capacitance of $net raised four times, exit $status"
    else
        report "FAULT MISSED: raised capacitance on $net, exit $status, $pin $(verdict raised "$pin")"
    fi
fi

# LIMIT UNDER THE WORST PASSING PIN
limit=$(awk -v slew="$slew" 'BEGIN { printf "%.1f", slew - 0.5 }')
session limit PINS_LIMIT_PS="$limit"
status=$?
grep '^PINS ' "$work/limit.log"
if [ $status -eq 1 ] && [ "$(verdict limit "$pin")" = OVER ] && grep -q 'from PINS_LIMIT_PS' "$work/limit/summary.rpt"; then
    report "FAULT CAUGHT: $pin over a limit of $limit ps, exit $status"
else
    report "FAULT MISSED: limit $limit ps, exit $status, $pin $(verdict limit "$pin")"
fi

# MISSING PARASITICS
session missing PINS_SPEF="$work/missing.spef"
status=$?
if [ $status -eq 2 ] && grep -q 'error: missing file' "$work/missing.log"; then
    report "FAULT CAUGHT: $(grep -h 'error: missing file' "$work/missing.log"), exit $status"
else
    report "FAULT MISSED: no SPEF, exit $status"
fi

# UNDRIVEN SLICE INPUT
# A copy of the netlist leaves u_slice0/lu_epoch on a net of its own, which has no driver.
# The net's name follows the top's repair (lu_epoch, or a buffer's output such as net5334).
awk '/^ *acl_slice u_slice0 \(/ { inside = 1 }
    inside && sub(/\.lu_epoch\([^()]*\)/, ".lu_epoch(partition_pins_open)") { inside = 0 }
    { print }' "$netlist" > "$work/open.v"
if cmp -s "$netlist" "$work/open.v"; then
    report "FAULT NOT MADE: no .lu_epoch(...) on u_slice0 in $netlist"
else
    session open PINS_NETLIST="$work/open.v"
    status=$?
    grep '^PINS ' "$work/open.log"
    if [ $status -eq 1 ] && [ "$(verdict open u_slice0/lu_epoch)" = NOSLEW ]; then
        report "FAULT CAUGHT: no slew at u_slice0/lu_epoch, exit $status"
    else
        report "FAULT MISSED: undriven u_slice0/lu_epoch, exit $status, $(verdict open u_slice0/lu_epoch)"
    fi
fi

exit $missed
