#!/usr/bin/env python3
"""Give a level's abstract LEF the level's true outline, and check its pins against the layout."""

import argparse
import re
import sys
from pathlib import Path

EPSILON = 0.0015


def read_outline(path):
    """Die polygon as (x, y) points, the gap that pins may leave to an edge, and each pin's shapes as
    {name: [(layer, x0, y0, x1, y1)]}."""
    die, gap, pins = None, 0.0, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            values = [float(value) for value in fields[1:]]
            die = list(zip(values[0::2], values[1::2]))
        elif fields[0] == "gap":
            gap = float(fields[1])
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], *[float(value) for value in fields[3:7]]))
    if not die:
        raise SystemExit(f"lef_outline: no die outline in {path}")
    if len(die) > 1 and die[0] == die[-1]:
        die.pop()
    return die, gap, pins


def slabs(polygon):
    """The rectilinear polygon as rectangles, one horizontal slab between each pair of its distinct y values."""
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def on_boundary(rect, polygon, gap):
    """Whether the rectangle lies along an edge of the polygon, touching it or at most gap away from it."""
    x0, y0, x1, y1 = rect
    reach = gap + EPSILON
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(abs(x0 - ax), abs(x1 - ax)) < reach and min(ay, by) - EPSILON <= y0 \
                and y1 <= max(ay, by) + EPSILON:
            return True
        if ay == by and min(abs(y0 - ay), abs(y1 - ay)) < reach and min(ax, bx) - EPSILON <= x0 \
                and x1 <= max(ax, bx) + EPSILON:
            return True
    return False


def clip(rect, pieces):
    """The parts of rect that lie inside the pieces."""
    x0, y0, x1, y1 = rect
    found = []
    for px0, py0, px1, py1 in pieces:
        cut = (max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1))
        if cut[0] < cut[2] and cut[1] < cut[3]:
            found.append(cut)
    return found


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract LEF as the layout tool wrote it")
    parser.add_argument("outline", type=Path, help="die polygon and pin shapes of the layout")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    die, gap, layout_pins = read_outline(args.outline)
    pieces = slabs(die)
    rectangular = len(die) == 4
    lines = args.lef.read_text().splitlines()

    # Pins of the LEF, with their use
    lef_pins, uses, name, layer = {}, {}, None, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            lef_pins[name] = []
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["USE"]:
            uses[name] = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            lef_pins[name].append((layer, *[float(value) for value in words[1:5]]))

    # Pin check: the same shapes on the same layers, and every signal pin on an edge of the outline
    problems = []
    for pin, shapes in sorted(layout_pins.items()):
        got = lef_pins.get(pin)
        if got is None:
            problems.append(f"{pin}: not in the LEF")
            continue
        for shape in shapes:
            if not any(shape[0] == other[0] and all(abs(a - b) < EPSILON for a, b in zip(shape[1:], other[1:]))
                       for other in got):
                problems.append(f"{pin}: layout shape {shape} not in the LEF")
        if uses.get(pin, "SIGNAL") not in ("POWER", "GROUND") and not all(on_boundary(s[1:], die, gap) for s in got):
            problems.append(f"{pin}: a shape off the outline's edges")
    problems += [f"{pin}: in the LEF only" for pin in sorted(set(lef_pins) - set(layout_pins))]

    # Obstructions: each one is cut to the outline, and the outline itself goes on the overlap layer
    output, in_obs, clipped = [], False, 0
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obs = True
            output.append(line)
            if not rectangular:
                points = " ".join(f"{number(x)} {number(y)}" for x, y in die)
                output += ["    LAYER OVERLAP ;", f"     POLYGON  {points} ;"]
            continue
        if in_obs and words == ["END"]:
            in_obs = False
        if in_obs and not rectangular and words[:1] == ["RECT"]:
            indent = re.match(r"\s*", line).group(0)
            parts = clip(tuple(float(value) for value in words[1:5]), pieces)
            clipped += len(parts) != 1 or parts[0] != tuple(float(value) for value in words[1:5])
            output += [f"{indent}RECT  {' '.join(number(value) for value in part)} ;" for part in parts]
            continue
        output.append(line)
    if not rectangular and not any(line.split() == ["OBS"] for line in lines):
        problems.append("no OBS section to take the outline")

    for problem in problems[:20]:
        print(f"FAIL {args.lef}: {problem}")
    signal = sum(1 for pin in lef_pins if uses.get(pin, "SIGNAL") not in ("POWER", "GROUND"))
    shape = "rectangle" if rectangular else f"{len(die)}-corner outline on OVERLAP, {clipped} obstructions cut to it"
    print(f"{args.output}: {signal} signal pins as laid out, {shape}")
    if problems:
        print(f"lef outline: FAIL ({len(problems)} problems)")
        sys.exit(1)
    args.output.write_text("\n".join(output) + "\n")
    print("lef outline: PASS")


if __name__ == "__main__":
    main()
