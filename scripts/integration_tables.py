#!/usr/bin/env python3
"""RST tables of a routed level for chip integration: outline, placements, pins by edge and layer, and power grid.

Prints one table, or with --update rewrites every block of a document that lies between markers of the form
'.. begin integration_tables.py LEVEL TABLE' and '.. end integration_tables.py LEVEL TABLE'.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

TABLES = ("outline", "placements", "pins", "clock-pins", "grid", "clocks", "supply")

# Interface of a port, by name
INTERFACES = (
    (r"^box(\d)_", r"Box tester \1"),
    (r"^box_", "Box tester"),
    (r"^l1_", "L1"),
    (r"^ray_in_", "Ray intake"),
    (r"^ray_", "Ray dispatch"),
    (r"^leaf_", "Leaf hand-off"),
    (r"^hit_", "Hit update"),
    (r"^miss_", "Node miss"),
    (r"^(spill|fill)_", "Spill and fill"),
    (r"^cfg_", "Configuration"),
    (r"^ring_(in|out)_", "Register ring"),
    (r"^scan_", "Scan"),
    (r"^(clk|ring_clk|rst|rst_n|ring_rst_n|slice_id)$", "Clocks, resets and ties"),
)
CLOCK_PINS = ("clk", "ring_clk", "rst_n", "ring_rst_n", "rst", "scan_en")


def interface(name):
    name = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in INTERFACES:
        if re.match(pattern, name):
            return re.sub(pattern + ".*", label, name)
    return name.split("_")[0]


def um(value, unit):
    return value / unit


def fmt(value, digits=3):
    text = f"{value:,.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


class Def:
    """The parts of a DEF file that the tables need, read in one pass."""

    def __init__(self, path):
        self.unit = 1000
        self.die = []
        self.tracks = {}
        self.pins = []
        self.supply_pins = collections.defaultdict(list)
        self.stripes = []
        section = None
        pin = None
        net = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.unit = int(words[3])
                    elif head == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = list(zip(numbers[0::2], numbers[1::2]))
                        if len(self.die) == 2:
                            (x0, y0), (x1, y1) = self.die
                            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    elif head == "TRACKS":
                        self.tracks.setdefault(words[-2], int(words[6]))
                    elif head in ("PINS", "SPECIALNETS"):
                        section = head
                    continue
                if head == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "PINS":
                    if head == "-":
                        pin = {"name": words[1].replace("\\", ""), "shapes": [], "special": "SPECIAL" in words}
                        if "DIRECTION" in words:
                            pin["direction"] = words[words.index("DIRECTION") + 1]
                        self.pins.append(pin)
                    elif head == "+" and words[1] == "LAYER":
                        numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                        pin["shapes"].append([words[2], numbers])
                    elif head == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                        pin.setdefault("places", []).append((int(words[3]), int(words[4]), words[6]))
                elif section == "SPECIALNETS":
                    if head == "-":
                        net = words[1]
                    elif "ROUTED" in words or head == "NEW":
                        index = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                        points = points_of(line)
                        if "STRIPE" in words and len(points) >= 2 and int(words[index + 1]) > 0:
                            self.stripes.append((net, words[index], int(words[index + 1]), points[0] + points[1]))
        for pin in self.pins:
            pin["rects"] = []
            for number, place in enumerate(pin.get("places", [])):
                shapes = pin["shapes"] if len(pin.get("places", [])) == 1 else pin["shapes"][number:number + 1]
                for layer, (x0, y0, x1, y1) in shapes:
                    pin["rects"].append((layer, (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1)))


def points_of(line):
    """Points of a routed DEF statement, where '*' repeats the previous point's coordinate."""
    points = []
    for group in re.findall(r"\(([^)]*)\)", line):
        values = group.split()
        if len(values) < 2:
            continue
        last = points[-1] if points else (0, 0)
        points.append(tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1)))
    return points


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def edges(polygon):
    """The die's edges with names: the outer ones by side, and the inner edges of a notch."""
    found = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if y0 == y1:
            side = "bottom" if inside(polygon, middle[0], middle[1] + 1) else "top"
        else:
            side = "left" if inside(polygon, middle[0] + 1, middle[1]) else "right"
        found.append({"side": side, "start": (x0, y0), "end": (x1, y1), "horizontal": y0 == y1})
    for side in ("bottom", "top", "left", "right"):
        group = [edge for edge in found if edge["side"] == side]
        key = (lambda edge: edge["start"][1]) if group and group[0]["horizontal"] else (lambda edge: edge["start"][0])
        outer = min(group, key=key) if side in ("bottom", "left") else max(group, key=key) if group else None
        for edge in group:
            edge["name"] = side if edge is outer else ("notch, horizontal edge" if edge["horizontal"]
                                                       else "notch, vertical edge")
    return found


def pin_edge(die_edges, rect):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    best, distance, position = None, None, None
    for edge in die_edges:
        (x0, y0), (x1, y1) = edge["start"], edge["end"]
        if edge["horizontal"]:
            gap = abs(y - y0) if min(x0, x1) <= x <= max(x0, x1) else None
            along = x
        else:
            gap = abs(x - x0) if min(y0, y1) <= y <= max(y0, y1) else None
            along = y
        if gap is not None and (distance is None or gap < distance):
            best, distance, position = edge, gap, along
    return best, position


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(map(str, widths)))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines)


def outline_table(level, layout, plan):
    unit = layout.unit
    die = [(um(x, unit), um(y, unit)) for x, y in layout.die]
    core = [(um(x, 1000), um(y, 1000)) for x, y in plan["core"]]
    xs, ys = [x for x, _ in die], [y for _, y in die]
    rows = [["Die corners", "; ".join(f"({fmt(x)}, {fmt(y)})" for x, y in die)],
            ["Bounding box", f"{fmt(max(xs) - min(xs))} x {fmt(max(ys) - min(ys))}"],
            ["Core corners", "; ".join(f"({fmt(x)}, {fmt(y)})" for x, y in core)]]
    if plan.get("notch"):
        notch_x, notch_y = (um(value, 1000) for value in plan["notch"])
        rows.append(["Notch (the die's upper right, outside it)",
                     f"x {fmt(notch_x)} to {fmt(max(xs))}, y {fmt(notch_y)} to {fmt(max(ys))}, "
                     f"{fmt(max(xs) - notch_x)} x {fmt(max(ys) - notch_y)}"])
    area = 0.0
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        area += x0 * y1 - x1 * y0
    rows.append(["Die area (um2)", fmt(abs(area) / 2, 1)])
    rows.append(["Core area (um2)", fmt(plan["core_area_um2"], 1)])
    return table(["Item", f"``{level}`` (um)"], rows, [35, 65])


def placements_table(level, layout, plan):
    rows = []
    for macro in plan.get("macros", []):
        rows.append([f"``{macro['name'].replace(chr(92), '')}``", f"``{macro['master']}``",
                     f"({fmt(um(macro['x'], 1000))}, {fmt(um(macro['y'], 1000))})",
                     f"{fmt(um(macro['width'], 1000))} x {fmt(um(macro['height'], 1000))}", macro["orientation"]])
    return table(["Instance", "Master", "Lower left (um)", "Size (um)", "Orientation"], rows)


def signal_pins(layout):
    die_edges = edges(layout.die)
    placed = []
    for pin in layout.pins:
        if pin["special"] or not pin["rects"]:
            continue
        layer, rect = pin["rects"][0]
        edge, position = pin_edge(die_edges, rect)
        placed.append({"name": pin["name"], "layer": layer, "edge": edge["name"] if edge else "inside",
                       "along": position, "rect": rect, "direction": pin.get("direction", "")})
    return placed


def pins_table(level, layout, plan):
    groups = collections.defaultdict(list)
    for pin in signal_pins(layout):
        groups[(interface(pin["name"]), pin["edge"], pin["layer"])].append(pin["along"])
    rows = []
    total = 0
    for (name, edge, layer), positions in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
        positions.sort()
        gaps = [b - a for a, b in zip(positions, positions[1:]) if b > a]
        step = fmt(um(min(gaps), layout.unit)) if gaps else ""
        extent = f"{fmt(um(positions[0], layout.unit))} to {fmt(um(positions[-1], layout.unit))}"
        rows.append([name, edge, layer, f"{len(positions):,}", step, extent])
        total += len(positions)
    rows.append(["Total", "", "", f"{total:,}", "", ""])
    return table(["Interface", "Edge", "Layer", "Pins", "Least pitch (um)", "Extent along the edge (um)"], rows,
                 [24, 20, 8, 8, 14, 26])


def clock_pins_table(level, layout, plan):
    rows = []
    for pin in signal_pins(layout):
        if pin["name"] in CLOCK_PINS:
            x0, y0, x1, y1 = (um(value, layout.unit) for value in pin["rect"])
            rows.append([f"``{pin['name']}``", pin["edge"], pin["layer"], f"({fmt((x0 + x1) / 2)}, {fmt((y0 + y1) / 2)})",
                         f"{fmt(x1 - x0)} x {fmt(y1 - y0)}"])
    rows.sort(key=lambda row: CLOCK_PINS.index(row[0].strip("`")))
    return table(["Pin", "Edge", "Layer", "Centre (um)", "Shape (um)"], rows)


def grid_table(level, layout, plan, layers):
    rows = []
    stripes = collections.defaultdict(list)
    for net, layer, width, (x0, y0, x1, y1) in layout.stripes:
        if layer in layers:
            vertical = x0 == x1
            stripes[(layer, net, vertical)].append((x0 if vertical else y0, width,
                                                    (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))))
    for (layer, net, vertical), found in sorted(stripes.items()):
        centres = sorted({centre for centre, _, _ in found})
        widths = sorted({width for _, width, _ in found})
        gaps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
        pitch = fmt(um(gaps.most_common(1)[0][0], layout.unit)) if gaps else ""
        rows.append([layer, net, "vertical" if vertical else "horizontal", f"{len(centres)}",
                     " or ".join(fmt(um(width, layout.unit)) for width in widths), pitch,
                     f"{fmt(um(centres[0], layout.unit))} to {fmt(um(centres[-1], layout.unit))}"])
    for pin in layout.pins:
        if pin["special"]:
            shapes = collections.Counter(layer for layer, _ in pin["shapes"])
            for layer, count in sorted(shapes.items()):
                rows.append([layer, pin["name"], "supply pin shapes", f"{count}", "", "", ""])
    return table(["Layer", "Net", "Direction", "Stripes", "Width (um)", "Pitch (um)", "Centres, x or y (um)"], rows,
                 [8, 8, 18, 10, 12, 12, 32])


SKEW_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(registers|SRAMs|sinks)\s+(\d+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)$")


def clocks_table(build, level, corners):
    """Insertion delay of each clock's sinks from the skew reports, and the mean arrival at the port registers that
    the sign-off's port budgets count from."""
    report = Path(build) / "signoff" / level / "report.json"
    figures = json.loads(report.read_text())["figures"] if report.exists() else {}
    rows = []
    for corner in corners or ("SS", "TT", "FF"):
        path = Path(build) / "timing" / f"skew_{level}_{corner}.rpt"
        if not path.exists():
            # The skew check runs at SS and FF only, so a typical corner has the sign-off's figure alone.
            found = {key: value for key, value in figures.items()
                     if re.fullmatch(rf"clock_arrival_(\w+)_func_{corner}_ns", key)}
            if not found:
                sys.exit(f"integration_tables: no {path} and no sign-off arrival at {corner}")
            for key, value in sorted(found.items()):
                clock = re.fullmatch(rf"clock_arrival_(\w+)_func_{corner}_ns", key)[1]
                rows.append([f"``{clock}``", corner, "", "", "", "", "", f"{value * 1000:.1f}"])
            continue
        for line in path.read_text().splitlines():
            match = SKEW_ROW.match(line.strip())
            if not match or match[2] != "all":
                continue
            clock, _, _, pins, low, high, mean, skew = match.groups()
            arrival = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            rows.append([f"``{clock}``", corner, f"{int(pins):,}", low, mean, high, skew,
                         f"{arrival * 1000:.1f}" if arrival is not None else "not in the report"])
    return table(["Clock", "Corner", "Sinks", "Least (ps)", "Mean (ps)", "Greatest (ps)", "Skew (ps)",
                  "Sign-off mean arrival (ps)"], rows)


def supply_table(build, level, reports):
    """Power and static IR drop of each sign-off report named, with the share that the drop is held to."""
    rows = []
    for name in reports or (f"signoff/{level}",):
        path = Path(build) / name / "report.json"
        if not path.exists():
            sys.exit(f"integration_tables: no {path}")
        data = json.loads(path.read_text())
        figures = data["figures"]
        limits = [item["text"] for item in data["checks"].get("ir", {}).get("items", []) if "%" in item["text"]]
        share = re.search(r"at most ([\d.]+)", limits[0])[1] + "%" if limits else ""
        rows.append([f"``{data['top']}`` ({name.split('/')[-1]})", f"{figures.get('power_mw', 0.0):.1f}",
                     f"{figures.get('macro_power_mw', 0.0):.1f}", f"{figures.get('ir_drop_pct', 0.0):.2f}%",
                     f"{figures.get('ir_drop_mv', 0.0):.1f}", share])
    return table(["Level (report)", "Power (mW)", "In macros (mW)", "Worst static drop",
                  "Drop (mV)", "Share held to"], rows)


def render(build, level, name, grid_layers):
    if name == "clocks":
        return clocks_table(build, level, grid_layers)
    if name == "supply":
        return supply_table(build, level, grid_layers)
    folder = Path(build) / level
    plan = json.loads((folder / "floorplan.json").read_text())
    layout = Def(folder / "final.def")
    if name == "outline":
        return outline_table(level, layout, plan)
    if name == "placements":
        return placements_table(level, layout, plan)
    if name == "pins":
        return pins_table(level, layout, plan)
    if name == "clock-pins":
        return clock_pins_table(level, layout, plan)
    if name == "grid":
        return grid_table(level, layout, plan, grid_layers)
    sys.exit(f"integration_tables: no table '{name}' (one of {', '.join(TABLES)})")


BLOCK = re.compile(r"^(\.\. begin integration_tables\.py (\S+) (\S+)(?: (\S+(?: \S+)*))?\n)(.*?)(^\.\. end integration_tables\.py \2 \3.*?\n)",
                   re.M | re.S)


def update(path, build):
    text = Path(path).read_text()
    cache = {}

    def fill(match):
        begin, level, name, extra, _, end = match.groups()
        layers = extra.split() if extra else []
        key = (level, name, tuple(layers))
        if key not in cache:
            cache[key] = render(build, level, name, layers)
        return f"{begin}\n{cache[key]}\n\n{end}"

    new, count = BLOCK.subn(fill, text)
    if not count:
        sys.exit(f"integration_tables: no marked block in {path}")
    Path(path).write_text(new)
    print(f"integration_tables: {count} blocks of {path} written from {build}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build", help="build folder with LEVEL/final.def and LEVEL/floorplan.json")
    parser.add_argument("--update", metavar="RST", help="rewrite the marked blocks of this document")
    parser.add_argument("level", nargs="?")
    parser.add_argument("table", nargs="?", choices=TABLES)
    parser.add_argument("layers", nargs="*", help="layers of the grid table, corners of the clocks table, or sign-off "
                        "report folders under the build folder for the supply table")
    args = parser.parse_args()
    if args.update:
        update(args.update, args.build)
    elif args.level and args.table:
        print(render(args.build, args.level, args.table, args.layers))
    else:
        parser.error("give LEVEL TABLE, or --update RST")


if __name__ == "__main__":
    main()
