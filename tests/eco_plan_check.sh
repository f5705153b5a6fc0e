#!/bin/sh
# The patch planner on a small case with a known plan, then on a fast-corner file cut short, which
# must stop it. Usage: tests/eco_plan_check.sh OUT_DIR
set -eu
out=$1
mkdir -p "$out"
cases=tests/cases/eco_plan
args="--window 60 --setup-keep 8 --hold-keep 8 --hold-keep-inside 0 --buffer-fast-min 8 \
      --buffer-slow-max 24 --buffer-fast-max 20 --buffer-slow-min 15 --removal-factor 2"
python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt --out "$out/plan.txt"
if ! diff -u $cases/expected.txt "$out/plan.txt"; then
    echo "eco_plan_check: FAIL, the plan differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the plan is the expected one"

# The same case with the level's own edits (moves.txt): they follow the planner's edits, and an
# insert at a pin that the planner also buffers takes the larger count.
python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt --moves $cases/moves.txt \
    --out "$out/plan_moves.txt"
if ! diff -u $cases/expected_moves.txt "$out/plan_moves.txt"; then
    echo "eco_plan_check: FAIL, the plan with the level's edits differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the plan with the level's edits is the expected one"

# Fault input: an insert of no buffer in the level's edits, which must stop the planner.
sed 's/^insert d\/SI 2$/insert d\/SI 0/' $cases/moves.txt > "$out/moves_bad.txt"
if python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt --moves "$out/moves_bad.txt" \
        --out "$out/plan_bad.txt" 2> "$out/moves_bad.log"; then
    echo "eco_plan_check: FAIL, an insert of no buffer gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, an insert of no buffer stops the planner ($(cat "$out/moves_bad.log"))"

# A moves file that names its database: the plan goes on with that database, and stops with
# another one or with none.
{ echo "database $(md5sum < $cases/slow.txt | cut -d' ' -f1)"; cat $cases/moves.txt; } > "$out/moves_db.txt"
python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt --moves "$out/moves_db.txt" \
    --database $cases/slow.txt --out "$out/plan_db.txt"
if ! diff -u $cases/expected_moves.txt "$out/plan_db.txt"; then
    echo "eco_plan_check: FAIL, the plan on the named database differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the plan on the named database is the expected one"
for other in "--database $cases/fast.txt" ""; do
    if python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt --moves "$out/moves_db.txt" \
            $other --out "$out/plan_db_bad.txt" 2> "$out/moves_db_bad.log"; then
        echo "eco_plan_check: FAIL, a moves file for another database gave a plan (${other:-no database})"
        exit 1
    fi
    echo "eco_plan_check: PASS, ${other:-no database} stops the planner ($(cat "$out/moves_db_bad.log"))"
done

# Fault input: the fast file without its closing line.
grep -v '^end$' $cases/fast.txt > "$out/fast_cut.txt"
if python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast "$out/fast_cut.txt" \
        --out "$out/plan_cut.txt" 2> "$out/cut.log"; then
    echo "eco_plan_check: FAIL, a fast file without its 'end' line gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, a cut file stops the planner ($(cat "$out/cut.log"))"

# Output ports and partition loads: a port that misses its target with its driver beyond the reach
# gets the driver and its output inverter moved beside it; one within reach or meeting its target
# does not; a load near the views' limit is split. Without --port-reach no port edit is made.
ports=tests/cases/eco_plan_ports
python3 scripts/eco_plan.py $args --port-reach 50 --slow $ports/slow.txt --fast $ports/fast.txt --out "$out/plan_ports.txt"
if ! diff -u $ports/expected.txt "$out/plan_ports.txt"; then
    echo "eco_plan_check: FAIL, the plan for ports and loads differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the plan for ports and loads is the expected one"
python3 scripts/eco_plan.py $args --slow $ports/slow.txt --fast $ports/fast.txt --out "$out/plan_ports_off.txt"
if ! diff -u $ports/expected_off.txt "$out/plan_ports_off.txt"; then
    echo "eco_plan_check: FAIL, without --port-reach the plan differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, without --port-reach no port edit is made"

# Fault inputs: a port line for a port with no setup line, and a level's own move of a cell that
# the port rule moves; each must stop the planner.
sed 's/^setup p_far -20.00$//' $ports/slow.txt | grep -v '^$' > "$out/slow_noport.txt"
if python3 scripts/eco_plan.py $args --port-reach 50 --slow "$out/slow_noport.txt" --fast $ports/fast.txt \
        --out "$out/plan_noport.txt" 2> "$out/noport.log"; then
    echo "eco_plan_check: FAIL, a port line without its setup line gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, a port line without its setup line stops the planner ($(cat "$out/noport.log"))"
if python3 scripts/eco_plan.py $args --port-reach 50 --slow $ports/slow.txt --fast $ports/fast.txt \
        --moves $ports/moves_clash.txt --out "$out/plan_clash.txt" 2> "$out/clash.log"; then
    echo "eco_plan_check: FAIL, a level's move of a cell that the port rule moves gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, a clashing move stops the planner ($(cat "$out/clash.log"))"

# The level's own 'size' and an insert of five buffers follow the planner's edits; a 'size' of a
# cell that the planner sizes too, and an insert of seven buffers, stop it.
python3 scripts/eco_plan.py $args --port-reach 50 --slow $ports/slow.txt --fast $ports/fast.txt \
    --moves $ports/moves_size.txt --out "$out/plan_size.txt"
if ! diff -u $ports/expected_size.txt "$out/plan_size.txt"; then
    echo "eco_plan_check: FAIL, the plan with the level's size and insert differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the level's size and five-buffer insert are planned"
printf 'size x1 BUFx6f_ASAP7_75t_L\n' > "$out/moves_size_clash.txt"
if python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt \
        --moves "$out/moves_size_clash.txt" --out "$out/plan_size_clash.txt" 2> "$out/size_clash.log"; then
    echo "eco_plan_check: FAIL, a level's size of a cell that the planner sizes gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, a clashing size stops the planner ($(cat "$out/size_clash.log"))"
printf 'insert q/SI 7\n' > "$out/moves_seven.txt"
if python3 scripts/eco_plan.py $args --slow $cases/slow.txt --fast $cases/fast.txt \
        --moves "$out/moves_seven.txt" --out "$out/plan_seven.txt" 2> "$out/seven.log"; then
    echo "eco_plan_check: FAIL, an insert of seven buffers gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, an insert of seven buffers stops the planner ($(cat "$out/seven.log"))"

# Port register skew: the first move that brings a register within the target and that its slacks
# allow, with hold buffers merged into the planner's own; a register under a delay buffer already
# taken out is left; a register with no fitting move is left with a note. Without --skew-target no
# skew edit is made.
skew=tests/cases/eco_plan_skew
python3 scripts/eco_plan.py $args --skew-target 35.5 --slow $skew/slow.txt --fast $skew/fast.txt --out "$out/plan_skew.txt"
if ! diff -u $skew/expected.txt "$out/plan_skew.txt"; then
    echo "eco_plan_check: FAIL, the plan for port register skew differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, the plan for port register skew is the expected one"
python3 scripts/eco_plan.py $args --slow $skew/slow.txt --fast $skew/fast.txt --out "$out/plan_skew_off.txt"
if ! diff -u $skew/expected_off.txt "$out/plan_skew_off.txt"; then
    echo "eco_plan_check: FAIL, without --skew-target the plan differs from the expected one"
    exit 1
fi
echo "eco_plan_check: PASS, without --skew-target no skew edit is made"

# Fault input: a listed move without its fast-corner line, which must stop the planner.
grep -v '^skewhold r4/CLK' $skew/fast.txt > "$out/fast_noskew.txt"
if python3 scripts/eco_plan.py $args --skew-target 35.5 --slow $skew/slow.txt --fast "$out/fast_noskew.txt" \
        --out "$out/plan_noskew.txt" 2> "$out/noskew.log"; then
    echo "eco_plan_check: FAIL, a move without its fast-corner line gave a plan"
    exit 1
fi
echo "eco_plan_check: PASS, a move without its fast-corner line stops the planner ($(cat "$out/noskew.log"))"
