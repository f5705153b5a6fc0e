"""Counts the spare gates that a B1 change used and holds the rest of the layout to A0.

Run under openroad -python with the A0 database that the change started from and the B1 database.
Fails when a change used more than 30 spare gates, when an instance was added, removed, moved,
turned or resized, or when a clock net has other pins or other wires.
"""

import argparse
import re
import sys

import odb

GATE_LIMIT = 30
SPARE_NAME = re.compile(r"^spare_\d+_")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def connections(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
            for iterm in inst.getITerms()}


def net_pins(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return pins | {bterm.getName() for bterm in net.getBTerms()}


def wire_of(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--a0", required=True, help="A0 routed database")
    parser.add_argument("--b1", required=True, help="B1 routed database")
    parser.add_argument("--change", required=True, help="name of the change, for the report")
    args = parser.parse_args()

    database_a0, a0 = read_block(args.a0)
    database_b1, b1 = read_block(args.b1)
    failures = []

    # INSTANCES
    a0_insts = {inst.getName(): inst for inst in a0.getInsts()}
    b1_insts = {inst.getName(): inst for inst in b1.getInsts()}
    for name in sorted(set(b1_insts) - set(a0_insts)):
        failures.append(f"added {name} ({b1_insts[name].getMaster().getName()})")
    for name in sorted(set(a0_insts) - set(b1_insts)):
        failures.append(f"removed {name} ({a0_insts[name].getMaster().getName()})")
    spares_used = []
    pins_moved = 0
    for name in sorted(set(a0_insts) & set(b1_insts)):
        before, after = a0_insts[name], b1_insts[name]
        if before.getMaster().getName() != after.getMaster().getName():
            failures.append(f"resized {name} from {before.getMaster().getName()} to {after.getMaster().getName()}")
        if before.getLocation() != after.getLocation() or before.getOrient() != after.getOrient():
            failures.append(f"moved {name} from {before.getLocation()} {before.getOrient()} "
                            f"to {after.getLocation()} {after.getOrient()}")
        if before.getPlacementStatus() != after.getPlacementStatus():
            failures.append(f"placement status of {name} from {before.getPlacementStatus()} "
                            f"to {after.getPlacementStatus()}")
        old, new = connections(before), connections(after)
        if old == new:
            continue
        if SPARE_NAME.match(name):
            spares_used.append(name)
        else:
            pins_moved += sum(1 for pin in old if old[pin] != new.get(pin))

    # NETS
    a0_nets = {net.getName(): net for net in a0.getNets()}
    b1_nets = {net.getName(): net for net in b1.getNets()}
    clock_nets = 0
    rerouted = 0
    neighbours = []
    for name, net in a0_nets.items():
        other = b1_nets.get(name)
        if net.getSigType() == "CLOCK":
            clock_nets += 1
            if other is None:
                failures.append(f"clock net {name} removed")
                continue
            if net_pins(net) != net_pins(other):
                failures.append(f"clock net {name} has other pins")
            if wire_of(net) != wire_of(other):
                failures.append(f"clock net {name} has other wires")
        elif other is not None and wire_of(net) != wire_of(other):
            rerouted += 1
            if net_pins(net) == net_pins(other):
                neighbours.append(name)
    added_nets = sorted(set(b1_nets) - set(a0_nets))
    for name in added_nets:
        if b1_nets[name].getSigType() == "CLOCK":
            failures.append(f"clock net {name} added")

    print(f"b1-spares: {args.change}: {len(spares_used)} spare gates used (at most {GATE_LIMIT}): "
          + " ".join(spares_used))
    print(f"b1-spares: {args.change}: {pins_moved} pins of other cells reconnected, {len(added_nets)} nets added, "
          f"{rerouted} nets with other wires, {clock_nets} clock nets compared")
    if neighbours:
        print(f"b1-spares: {args.change}: rerouted with the same pins: " + " ".join(sorted(neighbours)))
    if len(spares_used) > GATE_LIMIT:
        failures.append(f"{len(spares_used)} spare gates used, over {GATE_LIMIT}")
    for failure in failures:
        print(f"FAIL b1-spares: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS b1-spares: {args.change}")


if __name__ == "__main__":
    main()
