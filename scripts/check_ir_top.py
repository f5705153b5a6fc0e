import argparse
import csv
import json
import math
import os
import sys
import tomllib

import odb
import psm
from openroad import Design, Tech, Timing, set_thread_count

THREADS = 4
SUPPLY_VOLTS = 0.63             # the drop budget's basis, SS supply
LOAD_PITCH_UM = 1.08            # ten loads between two M6 straps of one net

# The kit's extraction values, in ohm per square for wires and ohm per cut for vias. The sign-off
# run sets the same ones, whatever the database holds.
LAYER_OHMS = {"V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2,
              "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401,
              "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401, "V9": 6.3, "Pad": 0.401}


def arguments():
    parser = argparse.ArgumentParser(prog="openroad -no_init -exit -python scripts/check_ir_top.py")
    parser.add_argument("--odb", default="build/signoff/acl_top/layout/final.odb")
    parser.add_argument("--power", default="build/signoff/acl_top/power/instances.tsv")
    parser.add_argument("--sources", default="signoff/acl_top.bumps.toml")
    parser.add_argument("--limits", default="signoff/acl_top.limits.toml")
    parser.add_argument("--levels", default="build/signoff", help="the partitions' sign-off runs, by master")
    parser.add_argument("--configs", default="signoff", help="the partitions' sign-off configurations, by run name")
    parser.add_argument("--out", default="build/ir_top")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--spread", choices=["placed", "even"], default="placed")
    return parser.parse_args()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"missing input {path}")
    return path


# INPUTS
def read_limit(path):
    limits = tomllib.load(open(need(path), "rb"))
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise RuntimeError(f"{path}: no [limits] ir_drop_pct")


def read_sources(path, nets):
    power = tomllib.load(open(need(path), "rb")).get("power", {})
    sources = power.get("sources", {})
    for net in nets:
        if not sources.get(net):
            raise RuntimeError(f"{path}: no power.sources.{net}")
    return sources


def read_instance_power(path):
    watts = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"])
    if not watts:
        raise RuntimeError(f"{path}: no instances")
    return watts


# A partition's run is found under its master's name, and its configuration under the run's own
# name, which is the level's (acl_slice_d2 for the D2 slice, whose master stays acl_slice).
def read_partition(levels, master):
    path = need(os.path.join(levels, master, "report.json"))
    report = json.load(open(path))
    if report.get("top") != master:
        raise RuntimeError(f"{path} is a run of {report.get('top')}, not of {master}")
    if not report.get("name"):
        raise RuntimeError(f"{path}: no run name")
    figures = report.get("figures", {})
    try:
        watts = float(figures["power_mw"]) / 1000.0
        run_pct = float(figures["ir_drop_pct"])
        run_mv = float(figures["ir_drop_mv"])
    except (KeyError, TypeError, ValueError):
        raise RuntimeError(f"{path}: no power_mw, ir_drop_pct or ir_drop_mv figure")

    # The partition's run takes its supply from the typical corner. Its current, and so its drop,
    # grows as that supply over SUPPLY_VOLTS, and the share is then taken of SUPPLY_VOLTS.
    if run_pct <= 0.0 or run_mv <= 0.0:
        raise RuntimeError(f"{path}: drop figures {run_pct}% and {run_mv} mV give no supply")
    run_volts = run_mv / run_pct / 10.0
    own_pct = run_pct * (run_volts / SUPPLY_VOLTS) ** 2
    print(f"{master}: own drop {run_pct:.3f}% of {run_volts:.3f} V in run {report['name']}, "
          f"{own_pct:.3f}% of {SUPPLY_VOLTS} V")
    return watts, own_pct, report["name"]


# LOAD MASTERS
# Each load is a tiny block whose only pin sits on a partition strap, so the solver hangs its
# current on that point of the strap and nowhere else.
def load_master(cache, library, net, layer, width):
    key = (net.getName(), layer.getName(), width)
    if key in cache:
        return cache[key]
    master = odb.dbMaster_create(library, f"ir_load_{net.getName()}_{layer.getName()}_{width}")
    master.setType("BLOCK")
    master.setWidth(width)
    master.setHeight(width)
    term = odb.dbMTerm_create(master, net.getName(), "INOUT", net.getSigType())
    odb.dbBox_create(odb.dbMPin_create(term), layer, 0, 0, width, width)
    master.setFrozen()
    cache[key] = master
    return master


# STRAPS
class Strap:
    def __init__(self, net, layer, rect, pitch):
        self.net = net
        self.layer = layer
        self.rect = rect
        self.vertical = rect.dy() >= rect.dx()
        self.width = rect.dx() if self.vertical else rect.dy()
        self.centre = rect.xCenter() if self.vertical else rect.yCenter()
        self.start = rect.yMin() if self.vertical else rect.xMin()
        length = rect.dy() if self.vertical else rect.dx()
        self.count = max(1, round(length / pitch))
        self.step = length / self.count
        self.watts = [0.0] * self.count

    def point(self, index):
        along = self.start + round((index + 0.5) * self.step)
        return (self.centre, along) if self.vertical else (along, self.centre)

    def spans(self, box):
        if self.vertical:
            return (box.xMin(), box.xMax()), (box.yMin(), box.yMax())
        return (box.yMin(), box.yMax()), (box.xMin(), box.xMax())


def partition_straps(inst, pitch):
    straps = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    straps.append(Strap(net, layer, rect, pitch))
    if not straps:
        raise RuntimeError(f"{inst.getName()} has no supply pins")
    return straps


# SPREAD
def spread_even(straps, watts):
    for net in {strap.net.getName() for strap in straps}:
        own = [strap for strap in straps if strap.net.getName() == net]
        share = watts / sum(strap.count for strap in own)
        for strap in own:
            strap.watts = [share] * strap.count


def macro_adders(configs, run_name):
    adders = {}
    pending = [os.path.join(configs, f"{run_name}.toml")]
    while pending:
        settings = tomllib.load(open(need(pending.pop()), "rb"))
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
        for name, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            adders[name] = float(milliwatts) / 1000.0
    return adders


def placed_power(levels, configs, master, run_name, watts):
    layout = need(os.path.join(levels, master.getName(), "layout", "final.odb"))
    cell_watts = read_instance_power(os.path.join(levels, master.getName(), "power", "instances.tsv"))
    adders = macro_adders(configs, run_name)
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    if (die.xMin(), die.yMin(), die.dx(), die.dy()) != (0, 0, master.getWidth(), master.getHeight()):
        raise RuntimeError(f"{layout} does not match the outline of {master.getName()}")

    # The partition's run adds a fixed power to each macro of a listed master on top of its
    # Liberty figure, and the cell table leaves that out.
    placed = []
    for inst in block.getInsts():
        power = cell_watts.get(inst.getName().replace("\\", ""), 0.0)
        power += adders.get(inst.getMaster().getName(), 0.0)
        if power > 0.0:
            box = inst.getBBox()
            placed.append((odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), power))
    odb.dbDatabase.destroy(database)
    listed = sum(power for box, power in placed)
    if abs(listed - watts) > 0.001 * watts:
        raise RuntimeError(f"{master.getName()}: placed power {1000.0 * listed:.3f} mW against "
                           f"{1000.0 * watts:.3f} mW of its run")
    return placed


def spread_placed(straps, placed):
    for net in {strap.net.getName() for strap in straps}:
        own = [strap for strap in straps if strap.net.getName() == net]
        for box, power in placed:
            covered = []
            for strap in own:
                (low, high), (first, last) = strap.spans(box)
                if low <= strap.centre <= high:
                    lowest = max(0, math.ceil((first - strap.start) / strap.step - 0.5))
                    highest = min(strap.count - 1, math.floor((last - strap.start) / strap.step - 0.5))
                    covered += [(strap, index) for index in range(lowest, highest + 1)]
            if not covered:
                x, y = box.xCenter(), box.yCenter()
                strap = min(own, key=lambda strap: abs((x if strap.vertical else y) - strap.centre))
                along = y if strap.vertical else x
                covered = [(strap, min(strap.count - 1, max(0, int((along - strap.start) // strap.step))))]
            for strap, index in covered:
                strap.watts[index] += power / len(covered)


# LOADS
def place_loads(block, inst, straps, masters, library):
    name = inst.getName()
    transform = inst.getTransform()
    odb.dbInst_destroy(inst)
    loads = {}
    for number, strap in enumerate(straps):
        rect = strap.rect
        corners = [odb.Point(rect.xMin(), rect.yMin()), odb.Point(rect.xMax(), rect.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        wire = odb.dbSWire_create(strap.net, "ROUTED")
        odb.dbSBox_create(wire, strap.layer, xs[0], ys[0], xs[1], ys[1], "STRIPE")

        master = load_master(masters, library, strap.net, strap.layer, strap.width)
        for index in range(strap.count):
            centre = odb.Point(*strap.point(index))
            transform.apply(centre)
            load = odb.dbInst_create(block, master, f"{name}.load_{strap.net.getName()}_{number}_{index}")
            load.setLocation(centre.x() - strap.width // 2, centre.y() - strap.width // 2)
            load.setPlacementStatus("FIRM")
            load.findITerm(strap.net.getName()).connect(strap.net)
            loads[load.getName()] = strap.watts[index]
    return loads


# SOURCES
# The bump points become the pins of the net, each a square of the strap's width on the strap
# under it, and the net's own pins become plain wires.
def feed_at_sources(block, tech, net, points, dbu):
    for term in net.getBTerms():
        for pin in term.getBPins():
            wire = odb.dbSWire_create(net, "ROUTED")
            for box in pin.getBoxes():
                odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                  "STRIPE")
            odb.dbBPin_destroy(pin)
    term = net.getBTerms()[0] if net.getBTerms() else odb.dbBTerm_create(net, f"ir_source_{net.getName()}")
    pin = odb.dbBPin_create(term)

    shapes = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes.setdefault(box.getTechLayer().getName(), []).append(box)
    for layer_name, x_um, y_um in points:
        x, y = round(x_um * dbu), round(y_um * dbu)
        under = [box for box in shapes.get(layer_name, [])
                 if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        if not under:
            raise RuntimeError(f"source ({x_um}, {y_um}) is on no {net.getName()} wire of {layer_name}")
        half = min(min(box.getDX(), box.getDY()) for box in under) // 2
        odb.dbBox_create(pin, tech.findLayer(layer_name), x - half, y - half, x + half, y + half)
    pin.setPlacementStatus("FIRM")


# RESULTS
def worst_points(path, net, partition_of, own_drop):
    ground = net.getSigType() == "GROUND"
    worst = {}
    with open(need(path)) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_VOLTS - volts
            partition = partition_of.get(row["Instance"])
            top_pct = 100.0 * drop / SUPPLY_VOLTS
            total_pct = top_pct + (own_drop[partition] if partition else 0.0)
            kind = "partition" if partition else "top"
            if kind not in worst or total_pct > worst[kind]["total_pct"]:
                worst[kind] = {"total_pct": total_pct, "top_pct": top_pct, "drop_mv": 1000.0 * drop,
                               "partition": partition, "instance": row["Instance"],
                               "x": float(row["X location"]), "y": float(row["Y location"])}
    if "partition" not in worst:
        raise RuntimeError(f"{path} has no partition loads")
    return worst


def place_text(point):
    return f"{point['partition'] or point['instance']} ({point['x']:.3f}, {point['y']:.3f})"


def main():
    options = arguments()
    limit = read_limit(options.limits)
    sources = read_sources(options.sources, options.nets)
    instance_watts = read_instance_power(options.power)
    os.makedirs(options.out, exist_ok=True)
    set_thread_count(THREADS)

    # SCRATCH DATABASE
    # The timing network registers masters only when a database is read, so the loads' masters
    # are made in a copy that is written out and read again for the solver.
    database = odb.dbDatabase.create()
    odb.read_db(database, need(options.odb))
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    for layer_name, ohms in LAYER_OHMS.items():
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise RuntimeError(f"no layer {layer_name}")
        layer.setResistance(ohms)

    library = odb.dbLib_create(database, "ir_loads", tech)
    masters = {}
    placed = {}
    partitions = {}
    pitch = round(LOAD_PITCH_UM * dbu)
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        watts, own_pct, run_name = read_partition(options.levels, master.getName())
        straps = partition_straps(inst, pitch)
        if options.spread == "placed":
            if master.getName() not in placed:
                placed[master.getName()] = placed_power(options.levels, options.configs, master, run_name, watts)
            spread_placed(straps, placed[master.getName()])
        else:
            spread_even(straps, watts)
        loads = place_loads(block, inst, straps, masters, library)
        partitions[name] = {"master": master.getName(), "watts": watts, "own_pct": own_pct, "loads": loads}
    if not partitions:
        raise RuntimeError(f"{options.odb} holds no partition")

    for net_name in options.nets:
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no net {net_name}")
        feed_at_sources(block, tech, net, sources[net_name], dbu)
    scratch = os.path.join(options.out, "spread.odb")
    odb.write_db(database, scratch)
    odb.dbDatabase.destroy(database)

    # INSTANCE POWER
    tech = Tech()
    design = Design(tech)
    design.readDb(scratch)
    os.remove(scratch)
    block = design.getBlock()
    scene = Timing(design).cmdCorner()
    solver = design.getPDNSim()
    for net in block.getNets():
        if net.getSigType() == "POWER":
            solver.setNetVoltage(net, scene, SUPPLY_VOLTS)
        elif net.getSigType() == "GROUND":
            solver.setNetVoltage(net, scene, 0.0)
    powered = set()
    for inst in block.getInsts():
        key = inst.getName().replace("\\", "")
        watts = instance_watts.get(key, 0.0)
        if watts > 0.0:
            solver.setInstPower(inst, scene, watts)
            powered.add(key)
    lost = [name for name, watts in instance_watts.items()
            if watts > 0.0 and name not in powered and name not in partitions]
    if lost:
        raise RuntimeError(f"{len(lost)} powered instances of {options.power} are not in the layout, "
                           f"e.g. {lost[:3]}")

    partition_of = {}
    own_drop = {}
    for name, partition in sorted(partitions.items()):
        own_drop[name] = partition["own_pct"]
        for load_name, watts in partition["loads"].items():
            partition_of[load_name] = name
            if watts > 0.0:
                solver.setInstPower(block.findInst(load_name), scene, watts)
        for net_name in options.nets:
            shares = [watts for load_name, watts in partition["loads"].items()
                      if f".load_{net_name}_" in load_name]
            print(f"{name} ({partition['master']}): {1000.0 * sum(shares):.2f} mW over {len(shares)} "
                  f"{net_name} loads of up to {1e6 * max(shares) / SUPPLY_VOLTS:.1f} uA, "
                  f"own drop {partition['own_pct']:.3f}%")

    # ANALYSIS
    results = {}
    for net_name in options.nets:
        net = block.findNet(net_name)
        voltage_file = os.path.join(options.out, f"{net_name}.voltage.csv")
        current_file = os.path.join(options.out, f"{net_name}.current.csv")
        for path in (voltage_file, current_file):
            if os.path.exists(path):
                os.remove(path)
        opens = os.path.join(options.out, f"{net_name}.open.rpt")
        if not solver.checkConnectivity(net, False, opens, True):
            raise RuntimeError(f"{net_name} has shapes or pins cut off from its sources")
        solver.analyzePowerGrid(net, scene, psm.GeneratedSourceType_kFull, voltage_file, False, True,
                                current_file, "", "")
        worst = worst_points(voltage_file, net, partition_of, own_drop)
        inside = worst["partition"]
        print(f"{net_name}: partitions {inside['top_pct']:.3f}% + {own_drop[inside['partition']]:.3f}% own "
              f"= {inside['total_pct']:.3f}% at {place_text(inside)}")
        if "top" in worst:
            cells = worst["top"]
            print(f"{net_name}: top cells {cells['total_pct']:.3f}% ({cells['drop_mv']:.2f} mV) "
                  f"at {place_text(cells)}")
        results[net_name] = max(worst.values(), key=lambda point: point["total_pct"])

    # VERDICT
    net_name, worst = max(results.items(), key=lambda item: item[1]["total_pct"])
    verdict = "PASS" if worst["total_pct"] <= limit else "FAIL"
    with open(os.path.join(options.out, "worst.json"), "w") as out:
        json.dump({"net": net_name, "supply_volts": SUPPLY_VOLTS, "limit_pct": limit, **worst}, out, indent=2)
    print(f"{verdict} ir-top: worst static drop {worst['total_pct']:.3f}% of {SUPPLY_VOLTS} V "
          f"({worst['total_pct'] * SUPPLY_VOLTS * 10.0:.2f} mV) on {net_name} at {place_text(worst)}, "
          f"limit {limit}%")
    return verdict == "PASS"


if __name__ == "__main__":
    try:
        success = main()
    except Exception as error:
        print(f"FAIL ir-top: check could not run: {error}")
        success = False
    sys.stdout.flush()
    sys.exit(0 if success else 1)
