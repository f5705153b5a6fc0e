#!/usr/bin/env python3
"""Writes the bump map and the power sources under each pad for the sign-off configuration."""
import argparse
import os
import re

from floorplan import BUMP_PITCH, PAD_SIZE

POINT_STEP = 4.0                # along a strap, under the pad


def die_size(area_file):
    text = open(area_file).read()
    values = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text).groups()
    x0, y0, x1, y1 = map(float, values)
    return x1 - x0, y1 - y0


def read_straps(path):
    """M9 straps per net as (x0, y0, x1, y1), from dump_straps.tcl."""
    straps = {"VDD": [], "VSS": []}
    for line in open(path):
        net, *box = line.split()
        straps[net].append(tuple(map(float, box)))
    if not straps["VDD"] or not straps["VSS"]:
        raise SystemExit(f"{path}: no M9 straps for VDD or VSS")
    return straps


def bump_array(width, height):
    """VDD bumps on a square grid of the bump pitch, VSS bumps half a pitch off in both axes."""
    half = PAD_SIZE / 2
    columns = int((width - PAD_SIZE - BUMP_PITCH / 2) // BUMP_PITCH) + 1
    rows = int((height - PAD_SIZE - BUMP_PITCH / 2) // BUMP_PITCH) + 1
    x_start = (width - (columns - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2
    y_start = (height - (rows - 1) * BUMP_PITCH - BUMP_PITCH / 2) / 2
    bumps = []
    for net, offset in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        for row in range(rows):
            for column in range(columns):
                x = x_start + offset + column * BUMP_PITCH
                y = y_start + offset + row * BUMP_PITCH
                if half <= x <= width - half and half <= y <= height - half:
                    bumps.append((net, round(x, 3), round(y, 3)))
    return bumps


def sources(bumps, straps):
    """Points along every strap of the pad's net whose centre line runs under the pad."""
    points = {"VDD": [], "VSS": []}
    half = PAD_SIZE / 2
    for net, x, y in bumps:
        for x0, y0, x1, y1 in straps[net]:
            centre = (x0 + x1) / 2
            if abs(centre - x) >= half:
                continue
            offset = -half + POINT_STEP / 2
            while offset < half:
                if y0 <= y + offset <= y1:
                    points[net].append((round(centre, 3), round(y + offset, 3)))
                offset += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--area", required=True, help="area.mk from floorplan.py")
    parser.add_argument("--straps", required=True, help="M9 straps from dump_straps.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", help="copy of the sources for the sign-off configuration")
    args = parser.parse_args()
    width, height = die_size(args.area)
    bumps = bump_array(width, height)
    points = sources(bumps, read_straps(args.straps))

    with open(os.path.join(args.out, "bumps.csv"), "w") as table:
        table.write("net,x_um,y_um,pad_um\n")
        for net, x, y in bumps:
            table.write(f"{net},{x:.3f},{y:.3f},{PAD_SIZE:.1f}\n")

    lines = ["# Written by flow/acl_top/bumps.py: points on the M9 straps under each pad.", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "sources.toml"), "w").write(text)
    if args.signoff:
        open(args.signoff, "w").write(text)

    for net in ("VDD", "VSS"):
        pads = sum(1 for bump in bumps if bump[0] == net)
        print(f"{net}: {pads} pads, {len(points[net])} source points")
    print(text, end="")


if __name__ == "__main__":
    main()
