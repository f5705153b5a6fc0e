import argparse
import os
import re
import resource
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db

# LAYER CLASSES
# Below M1 are the device and middle-of-line layers, which a metal-only respin reuses. ASAP7
# numbers them under M1 (19/0), except the trench and threshold implants it puts at 88 and up.
# BOUNDARY goes with them because every standard cell draws it with its base layers, so only a
# placement change can move it.
BASE_LAYERS = {"well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
               "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMVT", "BOUNDARY"}
METAL_LAYER = re.compile(r"^[MV][1-9]$")
MARKER_LAYERS = {"SRAMDRC", "TEXT", "Die"}

THREADS = 2


def arguments():
    parser = argparse.ArgumentParser(prog="scripts/gds_xor.py")
    parser.add_argument("a0", help="GDS of revision A0")
    parser.add_argument("b1", help="GDS of revision B1")
    parser.add_argument("--top", help="top cell, by default the only top cell of the A0 file")
    parser.add_argument("--out", required=True, help="folder for xor.txt")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyp"))
    return parser.parse_args()


# LAYER MAP
def read_layer_map(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no layer map at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise RuntimeError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if source is None:
            continue
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s*(.*)", entry.findtext("name") or "")
        names[(int(source[1]), int(source[2]))] = " ".join(label[1].split()) if label else ""
    if not names:
        raise RuntimeError(f"{path}: no layers read")
    return names


def layer_class(key, names):
    if key not in names:
        return None
    words = names[key].split()
    if not words:
        return "marker"             # the map's unnamed entry 235/0, the die area
    if words[0] in BASE_LAYERS:
        return "base"
    if METAL_LAYER.match(words[0]):
        return "metal"
    if words[0] in MARKER_LAYERS:
        return "marker"
    return None


# INPUTS
def read_gds(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"cannot read {path}: missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RuntimeError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name is None:
        if len(tops) != 1:
            raise RuntimeError(f"{path}: {len(tops)} top cells ({', '.join(tops)}), name one with --top")
        name = tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError(f"{path}: no cell {name}")
    if name not in tops:
        raise RuntimeError(f"{path}: {name} is not a top cell")
    # Shapes under a second top cell would go uncompared.
    others = [top for top in tops if top != name]
    if others:
        raise RuntimeError(f"{path}: top cells besides {name}: {', '.join(others)}")
    return cell


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# COMPARISON
def texts_of(cell, index):
    found = Counter()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare_layer(store, cell_a, index_a, cell_b, index_b):
    region_a = db.Region(cell_a.begin_shapes_rec(index_a), store) if index_a is not None else db.Region()
    region_b = db.Region(cell_b.begin_shapes_rec(index_b), store) if index_b is not None else db.Region()
    # The difference is flattened and merged, so that a polygon cut by the hierarchy counts once.
    difference = region_a ^ region_b
    difference.flatten()
    polygons = difference.merged().count()
    texts_a = texts_of(cell_a, index_a)
    texts_b = texts_of(cell_b, index_b)
    texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return (region_a.count() + sum(texts_a.values()), region_b.count() + sum(texts_b.values()),
            polygons, texts)


def main(args):
    names = read_layer_map(args.layer_map)
    start = time.time()

    layout_a = read_gds(args.a0)
    layout_b = read_gds(args.b1)
    cell_a = top_cell(layout_a, args.a0, args.top)
    cell_b = top_cell(layout_b, args.b1, cell_a.name)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {layout_a.dbu} um in A0, {layout_b.dbu} um in B1")

    store = db.DeepShapeStore()
    store.threads = THREADS
    layers_a = layers_of(layout_a)
    layers_b = layers_of(layout_b)
    rows = []
    failures = []
    for key in sorted(set(layers_a) | set(layers_b)):
        kind = layer_class(key, names)
        name = names.get(key, "not in the map") or "die area"
        if kind is None:
            failures.append(f"{key[0]}/{key[1]} {name}: not a layer of the platform's layer map, so it "
                            f"cannot be placed above or below M1")
            rows.append((key, name, "unknown", "-", "-", "-", "-"))
            continue
        try:
            count_a, count_b, polygons, texts = compare_layer(store, cell_a, layers_a.get(key),
                                                             cell_b, layers_b.get(key))
        except RuntimeError as error:
            failures.append(f"{key[0]}/{key[1]} {name}: cannot be compared ({error})")
            rows.append((key, name, kind, "-", "-", "-", "-"))
            continue
        if kind == "base" and polygons + texts:
            failures.append(f"{key[0]}/{key[1]} {name}: {polygons} polygons and {texts} texts differ below M1")
        rows.append((key, name, kind, count_a, count_b, polygons, texts))

    # TABLE
    lines = [f"A0 {args.a0}", f"B1 {args.b1}", f"top cell {cell_a.name}", "",
             f"{'Layer':8s} {'Name':18s} {'Class':7s} {'A0 shapes':>11s} {'B1 shapes':>11s} "
             f"{'XOR polygons':>12s} {'Texts':>6s}"]
    for key, name, kind, count_a, count_b, polygons, texts in rows:
        lines.append(f"{key[0]:>3d}/{key[1]:<4d} {name:18s} {kind:7s} {count_a:>11} {count_b:>11} "
                     f"{polygons:>12} {texts:>6}")
    differing = sum(row[5] + row[6] for row in rows if isinstance(row[5], int))
    below = sum(row[5] + row[6] for row in rows if row[2] == "base" and isinstance(row[5], int))
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines += ["", f"{len(rows)} layers, {differing} differing shapes, {below} below M1; "
                  f"{time.time() - start:.0f} s, {usage:.0f} MB peak"]
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"XOR {verdict} {cell_a.name}: {differing} differing shapes, {below} below M1")
    return lines, 1 if failures else 0


if __name__ == "__main__":
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    try:
        lines, status = main(args)
    except (RuntimeError, OSError) as error:
        lines, status = [f"FAIL xor: {error}", "XOR FAIL: not compared"], 1
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "xor.txt"), "w") as out:
        out.write(report)
    print(report, end="")
    sys.exit(status)
