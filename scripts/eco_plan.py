#!/usr/bin/env python3
"""Plan a patch on a routed database from the slacks of one-corner sessions.

Reads the files that flow/common/eco_slacks.tcl writes for the slow and the fast corner, and
writes one edit a line:

    insert PIN COUNT      COUNT buffers ahead of a data pin whose fast-corner hold is short
    remove INSTANCE       a hold buffer on a path whose slow-corner setup is short
    split NET             a net whose slew at a sink nears the limit, or whose load on a partition's
                          output nears the view's limit, gets a second driver
    size INSTANCE MASTER  a weak buffer on a missed setup path, one drive up; or from the level's list
    move INSTANCE X Y     an output port's driving cell (and the one-load cell ahead of it) to
                          the port, where the port misses its setup target and the cell stands
                          more than --port-reach from it; or from the level's own list (microns)
    retap PIN [LEAF]      a port register's clock pin to a leaf of its tree nearer the mean clock
                          arrival (the skew rule); or from the level's own list: to the nearest
                          other leaf
    remove INSTANCE       also a balance delay buffer on a late port register's clock path (the skew
                          rule), with hold buffers where the move would take a hold path under the
                          target

The skew rule reads 'skewmove' and 'skewnone' lines of the slow file and 'skewhold' and 'skewend'
lines of the fast one (flow/common/eco_slacks.tcl): for each port register that lies too far from
the mean clock arrival, the first listed move that brings it within --skew-target and that its
slacks allow at both corners is planned.

Each edit is bounded by the other corner: a buffer goes in only where the slow corner's setup
slack pays for it at its slowest, and comes out only where the fast corner's hold slack stays
above the target at its fastest. An endpoint that is absent from a file has at least the file's
window of slack. A file without its closing 'end' line, or with a line that doesn't parse, stops
the plan.
"""
import argparse
import hashlib
import math
import sys


UPSIZE = {"BUFx2": "BUFx4", "BUFx3": "BUFx6f"}


def read_slacks(path, kind):
    slacks, buffers, slews, delays, weak, ports, loads = {}, {}, [], {}, [], [], []
    skew = {"move": [], "hold": {}, "end": {}, "none": []}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if complete or not words:
                sys.exit(f"eco_plan: {path}:{number}: unexpected line after 'end' or empty line")
            if words == ["end"]:
                complete = True
            elif words[0] == kind and len(words) >= 3:
                slacks[words[1]] = float(words[2])
                buffers[words[1]] = words[3:]
            elif words[0] == "delay" and len(words) == 3:
                delays[words[1]] = float(words[2])
            elif words[0] == "weak" and len(words) == 3:
                weak.append((words[1], words[2]))
            elif words[0] == "slew" and len(words) == 4:
                slews.append((words[1], words[2], float(words[3])))
            elif words[0] == "load" and len(words) == 4:
                loads.append((words[1], words[2], float(words[3])))
            elif words[0] == "port" and len(words) in (6, 7):
                ports.append((words[1], float(words[2]), float(words[3]), float(words[4]), words[5:]))
            elif words[0] == "skewmove" and len(words) == 8 and words[3] in ("remove", "retap"):
                skew["move"].append((words[1], float(words[2]), words[3], words[4],
                                     float(words[5]), float(words[6]), float(words[7])))
            elif words[0] == "skewhold" and len(words) == 7 and words[2] in ("remove", "retap"):
                skew["hold"][tuple(words[1:4])] = (float(words[4]), float(words[5]), float(words[6]))
            elif words[0] == "skewend" and len(words) == 6 and words[2] in ("remove", "retap"):
                skew["end"].setdefault(tuple(words[1:4]), []).append((words[4], float(words[5])))
            elif words[0] == "skewnone" and len(words) == 3:
                skew["none"].append((words[1], float(words[2])))
            else:
                sys.exit(f"eco_plan: {path}:{number}: cannot read '{line.strip()}'")
    if not complete:
        sys.exit(f"eco_plan: {path} has no closing 'end' line")
    read_slacks.skew = skew
    return slacks, buffers, slews, delays, weak, ports, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--moves", help="the level's own edits: lines 'move INSTANCE X Y', 'retap PIN [LEAF]', "
                        "'split NET', 'size INSTANCE MASTER' or 'insert PIN COUNT' (1 to 6 hold buffers ahead "
                        "of PIN; with the planner's own insert at PIN, the larger count stands)")
    parser.add_argument("--database", help="the routed database that the round patches; a moves file that names "
                        "its database ('database MD5') must be given it, and stops the plan if its md5 differs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, required=True, help="the files' slack window, ps")
    parser.add_argument("--setup-keep", type=float, required=True, help="setup slack to keep, ps")
    parser.add_argument("--hold-keep", type=float, required=True,
                        help="hold slack to keep on paths from input ports, ps")
    parser.add_argument("--hold-keep-inside", type=float, required=True,
                        help="hold slack to keep on paths that start inside the level, ps")
    parser.add_argument("--buffer-fast-min", type=float, required=True,
                        help="least delay of an inserted buffer at the fast corner, ps")
    parser.add_argument("--buffer-slow-max", type=float, required=True,
                        help="most delay of an inserted buffer at the slow corner, ps")
    parser.add_argument("--buffer-fast-max", type=float, required=True,
                        help="most delay of a removed hold buffer at the fast corner, ps, where "
                             "the fast file gives none")
    parser.add_argument("--buffer-slow-min", type=float, required=True,
                        help="least delay of a removed hold buffer at the slow corner, ps")
    parser.add_argument("--removal-factor", type=float, required=True,
                        help="a removed buffer's fast-corner delay is counted this many times, "
                             "since the driver ahead of it then sees the pin's wire and load")
    parser.add_argument("--max-insert", type=int, default=4)
    parser.add_argument("--port-reach", type=float,
                        help="an output port that misses the setup target and whose driving cell stands "
                             "further than this from it (um) gets that cell, and the one-load cell ahead "
                             "of it, moved beside it; without it, no port edit")
    parser.add_argument("--skew-target", type=float,
                        help="a port register's largest distance from the mean clock arrival after a "
                             "skew move, ps; without it, no skew edit")
    args = parser.parse_args()

    setup, path_buffers, slews, _, weak, ports, loads = read_slacks(args.slow, "setup")
    skew_slow = read_slacks.skew
    hold, starts, _, delays, _, _, _ = read_slacks(args.fast, "hold")
    skew_fast = read_slacks.skew

    def keep_for(start):
        """Hold to keep: a path from an input port crosses from the top, where flat timing reads
        hold a few ps worse; a path inside the level only needs to meet."""
        if not start:
            return args.hold_keep
        return args.hold_keep if "/" not in start[0] else args.hold_keep_inside

    edits, notes = [], []
    removed = set()
    for pin, slack in sorted(setup.items(), key=lambda item: item[1]):
        if slack >= args.setup_keep:
            continue
        hold_slack = hold.get(pin, args.window)
        needed = math.ceil((args.setup_keep - slack) / args.buffer_slow_min)
        candidates = [name for name in path_buffers[pin] if name not in removed]
        count = 0
        for name in candidates:
            # A buffer's own fast-corner delay where the fast file has it, else the bound.
            cost = args.removal_factor * delays.get(name, args.buffer_fast_max)
            if count >= needed or hold_slack - cost < keep_for(starts.get(pin)):
                break
            hold_slack -= cost
            removed.add(name)
            edits.append(f"remove {name}")
            count += 1
        if count < needed:
            notes.append(f"setup {pin} {slack:.1f} ps: {count} of {needed} hold buffers can go "
                         f"(hold {hold_slack:.1f} ps, {len(candidates)} on the path)")

    for pin, slack in sorted(hold.items(), key=lambda item: item[1]):
        keep = keep_for(starts.get(pin))
        if slack >= keep:
            continue
        setup_slack = setup.get(pin, args.window)
        needed = math.ceil((keep - slack) / args.buffer_fast_min)
        allowed = math.floor((setup_slack - args.setup_keep) / args.buffer_slow_max)
        count = max(0, min(needed, allowed, args.max_insert))
        if "/" not in pin:
            notes.append(f"hold {pin} {slack:.1f} ps: a port, left alone")
            continue
        if count > 0:
            edits.append(f"insert {pin} {count}")
        if count < needed:
            notes.append(f"hold {pin} {slack:.1f} ps: {count} of {needed} buffers fit "
                         f"(setup {setup_slack:.1f} ps)")

    # A weak buffer on a missed path takes the next drive up with the same threshold voltage.
    for inst, master in weak:
        size, flavour = master.split("_", 1)
        edits.append(f"size {inst} {UPSIZE[size]}_{flavour}")
        notes.append(f"weak {inst} {master}: {UPSIZE[size]}")

    for net, driver, slew in slews:
        edits.append(f"split {net}")
        notes.append(f"slew {net} {slew:.1f} ps from {driver}: split")

    for net, driver, cap in loads:
        if f"split {net}" not in edits:
            edits.append(f"split {net}")
        notes.append(f"load {net} {cap:.1f} fF on {driver}: split")

    # An output port's driver far from the port: the port's wire, at the port's load, takes most of
    # the path (A04: 186 um and 210 ps on pt_out[100]). Its driving cell and the output inverter
    # ahead of it go beside the port, so that the long wire is driven into one small input.
    if args.port_reach is not None:
        for port, distance, x, y, cells in ports:
            slack = setup.get(port)
            if slack is None:
                sys.exit(f"eco_plan: {args.slow}: port line for {port}, which has no setup line")
            if slack >= args.setup_keep or distance <= args.port_reach:
                continue
            for cell in cells:
                edits.append(f"move {cell} {x:.3f} {y:.3f}")
            notes.append(f"port {port} {slack:.1f} ps, driver {distance:.1f} um away: "
                         f"{' and '.join(cells)} to ({x:.3f}, {y:.3f})")

    # PORT REGISTER SKEW
    # A port register far from the mean clock arrival: the first listed move that brings it within
    # the target, keeps setup at its data pins and from it, and keeps hold (with buffers ahead of
    # the hold endpoints that the move takes under the target, where their setup pays for them).
    if args.skew_target is not None:
        chosen_removals = set()
        pins = []
        for move in skew_slow["move"]:
            if move[0] not in pins:
                pins.append(move[0])
        for pin, deviation in skew_slow["none"]:
            notes.append(f"skew {pin} {deviation:+.1f} ps: no move listed")
        for pin in pins:
            moves = [m for m in skew_slow["move"] if m[0] == pin]
            deviation = moves[0][1]
            if any(kind == "remove" and target in chosen_removals for _, _, kind, target, *_ in moves):
                notes.append(f"skew {pin} {deviation:+.1f} ps: moved with a delay buffer already taken out")
                continue
            planned = None
            reasons = []
            for _, _, kind, target, shift, setup_data, setup_from in moves:
                key = (pin, kind, target)
                if key not in skew_fast["hold"]:
                    sys.exit(f"eco_plan: {args.fast}: no skewhold line for {' '.join(key)}")
                fast_shift, hold_data, hold_from = skew_fast["hold"][key]
                if abs(deviation + shift) > args.skew_target:
                    reasons.append(f"{kind} {target} leaves {deviation + shift:+.1f} ps")
                    continue
                if min(setup_data + shift, setup_from - shift) < args.setup_keep:
                    reasons.append(f"{kind} {target} takes setup to "
                                   f"{min(setup_data + shift, setup_from - shift):.1f} ps")
                    continue
                inserts, short = [], None
                for end, slack in skew_fast["end"].get(key, []):
                    after = slack - abs(fast_shift)
                    if after >= args.hold_keep:
                        continue
                    count = math.ceil((args.hold_keep - after) / args.buffer_fast_min)
                    room = setup.get(end, args.window) - args.setup_keep
                    if "/" not in end or count > args.max_insert or count * args.buffer_slow_max > room:
                        short = f"{kind} {target} takes hold at {end} to {after:.1f} ps"
                        break
                    inserts.append((end, count))
                if short:
                    reasons.append(short)
                    continue
                planned = (kind, target, shift, inserts)
                break
            if planned is None:
                notes.append(f"skew {pin} {deviation:+.1f} ps: no move fits ({'; '.join(reasons)})")
                continue
            kind, target, shift, inserts = planned
            if kind == "remove":
                chosen_removals.add(target)
                edits.append(f"remove {target}")
            else:
                edits.append(f"retap {pin} {target}")
            for end, count in inserts:
                existing = [e for e in edits if e.split()[:2] == ["insert", end]]
                for edit in existing:
                    edits.remove(edit)
                edits.append(f"insert {end} {max([count] + [int(e.split()[2]) for e in existing])}")
            notes.append(f"skew {pin} {deviation:+.1f} ps: {kind} {target}, {shift:+.1f} ps at SS, "
                         f"{len(inserts)} hold inserts")

    if args.moves:
        # The level's own edits name instances, nets and leaves of one routed database. On another
        # one (a placement that did not repeat) the same names mean other cells, so the plan stops.
        database_md5 = None
        with open(args.moves) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "database" and len(words) == 2:
                    database_md5 = words[1]
                    continue
                if words[0] == "move" and len(words) == 4:
                    float(words[2]), float(words[3])
                elif words[0] == "size" and len(words) == 3:
                    if any(e.split()[:2] == words[:2] for e in edits):
                        sys.exit(f"eco_plan: {args.moves}:{number}: {words[1]} is sized by the planner too")
                elif words[0] == "insert" and len(words) == 3:
                    if not words[2].isdigit() or not 1 <= int(words[2]) <= 6:
                        sys.exit(f"eco_plan: {args.moves}:{number}: insert takes 1 to 6 buffers: '{line.strip()}'")
                    planned = [e for e in edits if e.split()[:2] == words[:2]]
                    for edit in planned:
                        edits.remove(edit)
                    count = max([int(words[2])] + [int(e.split()[2]) for e in planned])
                    words = ["insert", words[1], str(count)]
                elif not ((words[0] == "retap" and len(words) in (2, 3))
                          or (words[0] == "split" and len(words) == 2)):
                    sys.exit(f"eco_plan: {args.moves}:{number}: cannot read '{line.strip()}'")
                if words[0] == "move" and any(e.split()[:2] == words[:2] for e in edits):
                    sys.exit(f"eco_plan: {args.moves}:{number}: {words[1]} is moved by the port rule too")
                if " ".join(words) not in edits:
                    edits.append(" ".join(words))

        if database_md5 is not None:
            if not args.database:
                sys.exit(f"eco_plan: {args.moves} names database {database_md5}, and no --database was given")
            with open(args.database, "rb") as handle:
                found = hashlib.md5(handle.read()).hexdigest()
            if found != database_md5:
                sys.exit(f"eco_plan: {args.moves} was written for database {database_md5}, and "
                         f"{args.database} is {found}: its names would mean other cells")

    with open(args.out, "w") as handle:
        handle.write("".join(edit + "\n" for edit in edits))
        handle.write("end\n")
    for note in notes:
        print(f"eco_plan: {note}")
    print(f"eco_plan: {len(edits)} edits "
          f"({sum(e.startswith('insert') for e in edits)} insert, "
          f"{sum(e.startswith('remove') for e in edits)} remove, "
          f"{sum(e.startswith('split') for e in edits)} split, "
          f"{sum(e.startswith('size') for e in edits)} size, "
          f"{sum(e.startswith('move') for e in edits)} move, "
          f"{sum(e.startswith('retap') for e in edits)} retap)")


if __name__ == "__main__":
    main()
