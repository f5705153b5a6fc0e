#!/usr/bin/env python3
"""Keeps A0's abstract for a B1 partition whose pins are A0's and whose shapes lie inside A0's obstructions.

The top is not routed again for B1, so it must keep the abstract it was routed with. The B1
abstract that the flow writes has A0's pins and an obstruction per layer that is the extent of the
B1 shapes. Where every such obstruction lies inside A0's on the same layer, A0's abstract still
covers the B1 layout and is written as the view; otherwise the check fails.
"""

import re
import sys


def read(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL b1-abstract: no obstruction in {path}")
    obstructions = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer is not None:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return text[:match.start()] + text[match.end():], obstructions, text


def inside(box, boxes):
    return any(box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]
               for other in boxes)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: b1_abstract.py A0_LEF B1_LEF OUT_LEF")
    a0_rest, a0_obstructions, a0_text = read(sys.argv[1])
    b1_rest, b1_obstructions, _ = read(sys.argv[2])
    failures = []
    if a0_rest != b1_rest:
        failures.append("the outline or the pins differ from A0's")
    for layer, boxes in sorted(b1_obstructions.items()):
        for box in boxes:
            if not inside(box, a0_obstructions.get(layer, [])):
                failures.append(f"{layer} shapes reach {box}, outside A0's obstruction")
    for failure in failures:
        print(f"FAIL b1-abstract: {failure}")
    if failures:
        sys.exit(1)
    with open(sys.argv[3], "w") as handle:
        handle.write(a0_text)
    print(f"PASS b1-abstract: {sys.argv[2]} lies inside A0's abstract, which is kept as {sys.argv[3]}")


if __name__ == "__main__":
    main()
