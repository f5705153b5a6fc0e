#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/flat_timing.sh [options]
  --levels DIR        LEVEL/layout/final.v and LEVEL/parasitics/{SS,FF}.spef for each level (build/signoff)
  --sdc FILE          top constraints (constraints/acl_top.sdc)
  --out DIR           reports, one folder a session (build/flat/run)
  --corners LIST      slow and/or fast ("slow fast")
  --modes LIST        func and/or shift ("func shift")
  --sram-libs LIST    SRAM Liberty (the kit's fakeram_256x64.lib and fakeram7_128x64.lib)
  --placed            time the placed databases instead, with ideal clocks (never a pass)
  --odb LEVEL=FILE    placed database of a level (build/LEVEL/results/asap7/LEVEL/base/3_place.odb)
  --estimate          with --placed, parasitics estimated from placement (never a pass)
EOF
}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
LEVELS="acl_top acl_slice acl_frontend"
LEVELS_DIR=build/signoff
SDC=constraints/acl_top.sdc
OUT=build/flat/run
CORNERS="slow fast"
MODES="func shift"
SRAM_LIBS="$PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_128x64.lib"
PLACED=0
ESTIMATE=0
declare -A ODB

while [ $# -gt 0 ]; do
    case "$1" in
        --levels) LEVELS_DIR=$2; shift 2 ;;
        --sdc) SDC=$2; shift 2 ;;
        --out) OUT=$2; shift 2 ;;
        --corners) CORNERS=$2; shift 2 ;;
        --modes) MODES=$2; shift 2 ;;
        --sram-libs) SRAM_LIBS=$2; shift 2 ;;
        --placed) PLACED=1; shift ;;
        --odb) ODB[${2%%=*}]=${2#*=}; shift 2 ;;
        --estimate) ESTIMATE=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

fail() {
    echo "flat_timing: error: $*"
    exit 2
}

for corner in $CORNERS; do
    case $corner in slow|fast) ;; *) fail "unknown corner $corner" ;; esac
done
for mode in $MODES; do
    case $mode in func|shift) ;; *) fail "unknown mode $mode" ;; esac
done
[ "$ESTIMATE" = 1 ] && [ "$PLACED" = 0 ] && fail "--estimate needs --placed"
for file in $SDC $SRAM_LIBS; do
    [ -r "$file" ] || fail "missing file $file"
done
mkdir -p "$OUT"

# PLACED DATABASES
# Netlists are written from the placed databases, and with --estimate also placement parasitics.
# One estimate serves both corners, since the platform gives one set of wire RC.
if [ "$PLACED" = 1 ]; then
    LEVELS_DIR=$OUT/placed
    for level in $LEVELS; do
        odb=${ODB[$level]:-build/$level/results/asap7/$level/base/3_place.odb}
        [ -r "$odb" ] || fail "missing file $odb"
        mkdir -p "$LEVELS_DIR/$level/layout" "$LEVELS_DIR/$level/parasitics"
        rm -f "$LEVELS_DIR/$level/parasitics/"*.spef
        openroad -no_init -threads 1 -exit > "$LEVELS_DIR/$level/write.log" 2>&1 <<EOF
read_db $odb
write_verilog $LEVELS_DIR/$level/layout/final.v
EOF
        [ -s "$LEVELS_DIR/$level/layout/final.v" ] || fail "no netlist from $odb, see $LEVELS_DIR/$level/write.log"
    done
fi

# LIBRARIES
# The threshold flavours come from the netlists, the file names from the platform's own lists.
netlists=""
for level in $LEVELS; do
    netlist=$LEVELS_DIR/$level/layout/final.v
    [ -r "$netlist" ] || fail "missing file $netlist"
    netlists="$netlists $netlist"
done
flavours=$(grep -ohE '_ASAP7_75t_(R|L|SL|SRAM)\b' $netlists | sort -u \
    | sed -e 's/_ASAP7_75t_//' -e 's/^\(R\|L\|SL\)$/\1VT/')
[ -n "$flavours" ] || fail "no ASAP7 cell in $netlists"

platform_libs() {
    make -s -f - PLATFORM_DIR="$PLATFORM_DIR" ASAP7_USE_VT="$(echo $flavours)" libs <<EOF
include \$(PLATFORM_DIR)/config.mk
libs:
	@echo \$($1_NLDM_LIB_FILES)
EOF
}
slow_libs="$(platform_libs WC) $SRAM_LIBS"
fast_libs="$(platform_libs BC) $SRAM_LIBS"
for file in $slow_libs $fast_libs; do
    [ -r "$file" ] || fail "missing file $file"
done

if [ "$ESTIMATE" = 1 ]; then
    for level in $LEVELS; do
        odb=${ODB[$level]:-build/$level/results/asap7/$level/base/3_place.odb}
        spef=$LEVELS_DIR/$level/parasitics/SS.spef
        openroad -no_init -threads 1 -exit > "$LEVELS_DIR/$level/estimate.log" 2>&1 <<EOF
foreach file {$slow_libs} { read_liberty \$file }
read_db $odb
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement -spef_file $spef
EOF
        [ -s "$spef" ] || fail "no parasitics from $odb, see $LEVELS_DIR/$level/estimate.log"
        ln -sf SS.spef "$LEVELS_DIR/$level/parasitics/FF.spef"
    done
fi

# SESSIONS
# One single-threaded sta session per corner and mode, all at once.
clocks=propagated
[ "$PLACED" = 1 ] && clocks=ideal
sessions=""
for corner in $CORNERS; do
    extraction=SS
    libs=$slow_libs
    if [ "$corner" = fast ]; then
        extraction=FF
        libs=$fast_libs
    fi
    spef=""
    for level in $LEVELS; do
        file=$LEVELS_DIR/$level/parasitics/$extraction.spef
        [ -e "$file" ] && spef="$spef $level $file"
    done
    for mode in $MODES; do
        folder=$OUT/$corner.$mode
        rm -rf "$folder"
        mkdir -p "$folder"
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$folder FLAT_SDC=$SDC FLAT_LIBS="$libs" \
            FLAT_NETLISTS="$netlists" FLAT_SPEF="$spef" FLAT_CLOCKS=$clocks FLAT_ESTIMATED=$ESTIMATE \
            sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$folder/session.log" 2>&1 &
        sessions="$sessions $folder"
    done
done
wait

# SUMMARY
status=0
echo
for folder in $sessions; do
    if [ -s "$folder/result.tsv" ]; then
        grep '^FLAT ' "$folder/session.log"
        cut -f2 "$folder/result.tsv" | grep -qx PASS || [ $status = 2 ] || status=1
    else
        echo "FLAT $(basename "$folder" | tr . /)  ERROR  $(grep -E 'error|Error' "$folder/session.log" | tail -1)"
        status=2
    fi
done

echo
echo "sta $(sta -version), $CORNERS x $MODES"
printf '%-12s %-7s %11s %9s %11s %9s %11s %11s %11s\n' session verdict "setup (ps)" violators \
    "hold (ps)" violators "cross setup" "cross hold" unannotated
for folder in $sessions; do
    if [ -s "$folder/result.tsv" ]; then
        awk -F'\t' '{ printf "%-12s %-7s %11s %9s %11s %9s %11s %11s %11s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9 }' \
            "$folder/result.tsv"
    else
        printf '%-12s %-7s\n' "$(basename "$folder" | tr . /)" ERROR
    fi
done
echo
echo "reports: $OUT/CORNER.MODE/summary.rpt, setup.rpt, hold.rpt, setup_crossing.rpt, hold_crossing.rpt"
exit $status
