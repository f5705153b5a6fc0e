import argparse
import bisect
import os
import sys

import odb

from layout_db import read_block
from png_image import write_png

WIDTH = 240
RAMP = [(255, 255, 255), (255, 210, 0), (210, 0, 0)]
BLOCKED = (215, 215, 215)
MACRO_EDGE = (120, 120, 120)


def read_guides(path, layer_names, net_names):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"cannot read route guide {path}")
    guides = {}
    net, inside = None, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words == ["("] and net and not inside:
            inside = True
        elif words == [")"] and inside:
            net, inside = None, False
        elif inside and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]) \
                and words[4] in layer_names:
            guides.setdefault(net, []).append((words[4], *map(int, words[:4])))
        elif not inside and net is None and len(words) == 1 and words[0] not in "()":
            net = words[0]
            if net not in net_names:
                raise RuntimeError(f"{path}:{number}: net {net} is not in the database")
        elif words:
            raise RuntimeError(f"{path}:{number}: line not understood: {line.strip()}")
    if net:
        raise RuntimeError(f"{path} ends inside the guide of net {net}")
    return guides


def obstructions(block, layer):
    for inst in block.getInsts():
        for box in inst.getMaster().getObstructions() if inst.getMaster().isBlock() else []:
            if box.getTechLayer() and box.getTechLayer().getName() == layer.getName():
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    inst.getTransform().apply(corner)
                xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
                yield xs[0], ys[0], xs[1], ys[1]
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer.getName():
                    yield box.xMin(), box.yMin(), box.xMax(), box.yMax()


# A track is lost to a tile only when one obstruction covers all of its length in the tile.
def capacities(block, layer, tiles, under):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"layer {layer.getName()} has no track grid")
    across = 0 if layer.getDirection() == "VERTICAL" else 1
    tracks = sorted(grid.getGridX() if across == 0 else grid.getGridY())
    lost = {tile: set() for tile in tiles}
    for box in obstructions(block, layer):
        for tile in under(*box):
            edges = tiles[tile]
            if box[1 - across] <= edges[1 - across] and box[3 - across] >= edges[3 - across]:
                low, high = max(edges[across], box[across]), min(edges[across + 2], box[across + 2] + 1)
                lost[tile].update(range(bisect.bisect_left(tracks, low), bisect.bisect_left(tracks, high)))
    return {tile: bisect.bisect_left(tracks, edges[across + 2]) - bisect.bisect_left(tracks, edges[across])
            - len(lost[tile]) for tile, edges in tiles.items()}


def percent(usage):
    return "overflow" if usage == float("inf") else f"{100 * usage:.1f}%"


def colour(usage):
    if usage is None:
        return BLOCKED
    level = min(usage, 1.0) * (len(RAMP) - 1)
    step = min(int(level), len(RAMP) - 2)
    return tuple(round(low + (high - low) * (level - step)) for low, high in zip(RAMP[step], RAMP[step + 1]))


def main():
    # Arguments and inputs
    parser = argparse.ArgumentParser(exit_on_error=False)
    for name in ("database", "guide", "prefix"):
        parser.add_argument(name)
    parser.add_argument("--layers", nargs="+", default=["M3", "M5"])
    parser.add_argument("--tile", type=float, default=2.16)
    options = parser.parse_args(sys.argv[1:])

    block = read_block(options.database)
    tech = block.getDataBase().getTech()
    layers = [tech.findLayer(name) for name in options.layers]
    for name, layer in zip(options.layers, layers):
        if layer is None or layer.getType() != "ROUTING":
            raise RuntimeError(f"no routing layer {name}")
    guides = read_guides(options.guide, {layer.getName() for layer in tech.getLayers()},
                         {net.getName() for net in block.getNets()})

    # TILES
    core, die, micron = block.getCoreArea(), block.getDieArea(), block.getDbUnitsPerMicron()
    size = max(1, round(options.tile * micron))
    columns, rows = range(core.xMin(), core.xMax(), size), range(core.yMin(), core.yMax(), size)
    tiles = {(column, row): (left, bottom, min(left + size, core.xMax()), min(bottom + size, core.yMax()))
             for column, left in enumerate(columns) for row, bottom in enumerate(rows)}

    def span(low, high, origin, count):
        return range(max(0, (low - origin) // size), min(count, (high - origin - 1) // size + 1))

    def under(x0, y0, x1, y1):
        return [(column, row) for column in span(x0, x1, core.xMin(), len(columns))
                for row in span(y0, y1, core.yMin(), len(rows))]

    # PICTURE
    scale = WIDTH / die.dx()
    height = max(1, round(die.dy() * scale))

    def fill(pixels, box, shade, outline=False):
        left, right = int((box[0] - die.xMin()) * scale), int((box[2] - die.xMin()) * scale) + 1
        top, bottom = int((die.yMax() - box[3]) * scale), int((die.yMax() - box[1]) * scale) + 1
        for y in range(max(0, top), min(height, bottom)):
            for x in range(max(0, left), min(WIDTH, right)):
                if not outline or x in (left, right - 1) or y in (top, bottom - 1):
                    pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes(shade)

    os.makedirs(os.path.dirname(os.path.abspath(options.prefix)), exist_ok=True)
    report = []
    for layer in layers:
        name = layer.getName()

        # USAGE
        # A guide box counts the share of the tile's length that it runs along the layer's
        # direction, at most one track a net, so that a via stack in one routing cell is not
        # taken for a track across the tile.
        along = 1 if layer.getDirection() == "VERTICAL" else 0
        demand = dict.fromkeys(tiles, 0.0)
        for boxes in guides.values():
            share = {}
            for guide, *box in boxes:
                if guide != name:
                    continue
                for tile in under(*box):
                    edges = tiles[tile]
                    overlap = min(box[along + 2], edges[along + 2]) - max(box[along], edges[along])
                    share[tile] = share.get(tile, 0.0) + overlap / (edges[along + 2] - edges[along])
            for tile, value in share.items():
                demand[tile] += min(1.0, value)
        if not any(demand.values()):
            raise RuntimeError(f"no guide on layer {name} inside the core")
        capacity = capacities(block, layer, tiles, under)
        usage = {tile: demand[tile] / capacity[tile] if capacity[tile] else float("inf") if demand[tile] else None
                 for tile in tiles}

        # Heat map
        pixels = bytearray(b"\xff" * (WIDTH * height * 3))
        for tile, value in usage.items():
            fill(pixels, tiles[tile], colour(value))
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                fill(pixels, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO_EDGE, outline=True)
        write_png(f"{options.prefix}_{name}.png", pixels, WIDTH, height)

        # SUMMARY
        # The mean counts only tiles with tracks; the layer figure is total demand over total tracks.
        drawn = {tile: value for tile, value in usage.items() if value is not None}
        open_usage = [usage[tile] for tile in tiles if capacity[tile]]
        worst = sorted(drawn, key=drawn.get, reverse=True)[:5]
        layer_usage = sum(demand.values()) / max(1, sum(capacity.values()))
        summary = (f"{name}: mean {percent(sum(open_usage) / max(1, len(open_usage)))}"
                   f" peak {percent(drawn[worst[0]])} layer {percent(layer_usage)},"
                   f" {sum(value > 0.8 for value in drawn.values())} tiles above 80%,"
                   f" {sum(value > 1.0 for value in drawn.values())} above 100%,"
                   f" {len(tiles) - len(drawn)} blocked of {len(tiles)}")
        print(summary)
        report.append(summary)
        for tile in worst:
            left, bottom, right, top = (edge / micron for edge in tiles[tile])
            report.append(f"  {percent(usage[tile]):>8}  demand {demand[tile]:5.1f} capacity {capacity[tile]:3}"
                          f"  ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) um")
    with open(f"{options.prefix}.txt", "w") as stream:
        stream.write("\n".join(report) + "\n")


try:
    main()
except Exception as error:
    print(f"FAIL {error}")
    sys.exit(1)
