#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

# Targets of the plan, in um and percent
TARGETS = {
    "rtu_slice": {
        "utilization": 52.0,
        "aspect": 1.3,
        "pin_layers": {"M3", "M5"},
        "supply_layer": "M6",
        "max_routing_layer": "M6",
        "chains": 11,
    },
    "paterna_rtu": {
        "utilization": 54.0,
        "aspect": 2.0,
        "notch": (0.35, 0.5),
        "slice_orientations": ["MX", "R180", "MY", "R0"],
        "channel": 12.0,
        "spine": 45.0,
        "box_layer": "M7",
        "supply_layer": "M9",
        "max_routing_layer": "M7",
        "chains": 8,
        "slice_chains": 44,
    },
}
UTILIZATION_TOLERANCE = 1.0
SPINE_TOLERANCE = 5.0
MOST_FLOPS_IN_CHAIN = 800
PIN_REACH = 5.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_TWIN = re.compile(r"^DFF[HL]QN?x\d_ASAP7_75t_[RL]$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_[RL]$")
SYNCHRONIZER = "DFFASRHQN"


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_lef(paths):
    """Size and class of every macro in the LEF files, in um."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file, in um."""
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components.append({"name": name, "master": master, "status": status, "x": int(x) / units,
                               "y": int(y) / units, "orientation": ORIENTATIONS.get(orientation, orientation)})
        elif entry.strip().startswith("-"):
            fields = entry.split()
            components.append({"name": fields[1], "master": fields[2], "status": "UNPLACED"})
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if place:
                ox, oy = int(place.group(1)), int(place.group(2))
                box = (ox + int(x0), oy + int(y0), ox + int(x1), oy + int(y1))
            else:
                box = (int(x0), int(y0), int(x1), int(y1))
            shapes.append((layer, tuple(value / units for value in box)))
        pins.append({"name": head.group(1), "net": head.group(2), "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        body = entry[head.end():].split("+ ROUTED")[0]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", entry)
        nets[head.group(1)] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body), "layers": set(routed)}
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside(points, x, y):
    """Point in polygon, boundary included."""
    hit = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            if (x1 - x0) * (y - y0) == (y1 - y0) * (x - x0):
                return True
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            hit = not hit
    return hit


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orientation"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return tuple(round(value, 4) for value in
                 (component["x"], component["y"], component["x"] + width, component["y"] + height))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_side(component, box):
    """Box of the strip in front of an SRAM's pin edge, which lies on its left side when unflipped."""
    west = component["orientation"] in ("R0", "MX")
    if west:
        return (box[0] - PIN_REACH, box[1], box[0], box[3])
    return (box[2], box[1], box[2] + PIN_REACH, box[3])


def bbox(points):
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def check_common(report, level, design, plan, config, masters, stage):
    targets = TARGETS[level]
    core = [(x / 1000, y / 1000) for x, y in plan["core"]]
    die = [(x / 1000, y / 1000) for x, y in plan["die"]]
    components = design["components"]

    report.check("die", sorted(design["die"]) == sorted(die), f"DEF die has {len(design['die'])} corners, "
                 f"{'as' if sorted(design['die']) == sorted(die) else 'unlike'} the floorplan record")
    stray = [row for row in design["rows"] if not (inside(core, row[0], row[1]) and inside(core, row[2], row[1]))]
    report.check("rows", design["rows"] and not stray, f"{len(design['rows'])} rows, {len(stray)} outside the core")

    unknown = sorted({c["master"] for c in components if c["master"] not in masters})
    report.check("views", not unknown, f"masters without a LEF view: {' '.join(unknown[:5]) or 'none'}")
    if unknown:
        return None
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced")
    if unplaced:
        return None

    blocks = [c for c in components if masters[c["master"]]["class"].startswith("BLOCK")]
    cells = [c for c in components if not masters[c["master"]]["class"].startswith("BLOCK")]
    fill = ("FILLER", "DECAP")
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells
                    if not c["master"].startswith(fill))
    block_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in blocks)
    core_area = polygon_area(core)
    utilization = 100 * (cell_area + block_area) / core_area
    target = targets["utilization"]
    high = target + UTILIZATION_TOLERANCE
    report.check("utilization", target - UTILIZATION_TOLERANCE <= utilization <= high,
                 f"{utilization:.1f}% (cells {cell_area:.0f} um2 with taps, macros {block_area:.0f} um2, "
                 f"core {core_area:.0f} um2), target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point")
    report.check("settings utilization", float(config["core_utilization"]) == target,
                 f"the flow sizes the core for {config['core_utilization']}%")

    # Keep-outs: no cell within the halo of a macro, every cell within the core
    halo = float(config["macro_halo"])
    keep_outs = [grow(box_of(block, masters), halo - 0.001) for block in blocks]
    crowded = [c["name"] for c in cells if any(overlaps(box_of(c, masters), keep) for keep in keep_outs)]
    report.check("macro keep-out", not crowded, f"{len(crowded)} cells within {halo} um of a macro"
                 + (f", such as {crowded[0]}" if crowded else ""))
    outside = [c["name"] for c in cells
               if not all(inside(core, x, y) for x, y in corners(box_of(c, masters)))]
    report.check("cells in core", not outside, f"{len(outside)} cells outside the core"
                 + (f", such as {outside[0]}" if outside else ""))
    outside = [b["name"] for b in blocks if not all(inside(core, x, y) for x, y in corners(box_of(b, masters)))]
    report.check("macros in core", not outside, f"{len(outside)} macros outside the core")
    boxes = [box_of(b, masters) for b in blocks]
    overlapping = sum(overlaps(a, b) for number, a in enumerate(boxes) for b in boxes[number + 1:])
    report.check("macro overlaps", not overlapping, f"{overlapping} pairs of macros overlap")

    # Routing layers
    top = targets["max_routing_layer"]
    report.check("settings routing layers", config["max_routing_layer"] == top,
                 f"signals routed up to {config['max_routing_layer']}, limit {top}")
    above = {layer for net in design["nets"].values() for layer in net["layers"]
             if LAYERS.index(layer) > LAYERS.index(top)}
    report.check("signal layers", not above, f"routed signal layers above {top}: {' '.join(sorted(above)) or 'none'}")
    supply = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    layers = {layer for pin in supply for layer, _ in pin["shapes"]}
    if stage != "floorplan":
        report.check("supply pins", supply and layers == {targets["supply_layer"]},
                     f"supply pins on {' '.join(sorted(layers)) or 'no layer'}, target {targets['supply_layer']}")
    return blocks, cells


def corners(box):
    return [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]


def check_sram_sides(report, blocks, masters, core, pin_edge_box):
    """Each SRAM faces its pins to open core and keeps off the pin edge of the level."""
    srams = [b for b in blocks if b["master"].startswith("fake")]
    boxes = {b["name"]: box_of(b, masters) for b in blocks}
    for sram in srams:
        box = boxes[sram["name"]]
        front = pin_side(sram, box)
        blocked = [name for name, other in boxes.items() if name != sram["name"] and overlaps(front, other)]
        open_core = all(inside(core, x, y) for x, y in corners(front))
        report.check(f"pin side {sram['name']}", open_core and not blocked
                     and sram["orientation"] in ("R0", "MX", "MY", "R180"),
                     f"{sram['orientation']}, pins face {'open core' if open_core and not blocked else 'an edge or a macro'}")
        if pin_edge_box:
            report.check(f"away from pins {sram['name']}", not overlaps(box, pin_edge_box),
                         f"{sram['master']} stands clear of the pin edge's band")


def check_slice(report, design, plan, config, masters, stage):
    found = check_common(report, "rtu_slice", design, plan, config, masters, stage)
    if not found:
        return
    blocks, _ = found
    targets = TARGETS["rtu_slice"]
    core = [(x / 1000, y / 1000) for x, y in plan["core"]]
    x0, y0, x1, y1 = bbox(design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    report.check("outline aspect", abs(aspect - targets["aspect"]) <= 0.05,
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f}:1, target {targets['aspect']}:1")

    # Macros on the edge away from the pins, pins facing the logic, node data upright
    band = (x0, y0, x1, y0 + (y1 - y0) / 4)
    check_sram_sides(report, blocks, masters, core, band)
    node_data = [b for b in blocks if b["master"] == "fakeram_256x128"]
    upright = all(b["orientation"] in ("R0", "MX", "MY", "R180") for b in node_data)
    report.check("node data upright", len(node_data) == 2 and upright,
                 f"{len(node_data)} node-data macros, {'upright' if upright else 'turned'}")

    # Pins: all on the bottom edge, box tester on the left half, the rest on the right half
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    middle = (x0 + x1) / 2
    wrong = []
    for pin in signals:
        if not pin["shapes"]:
            wrong.append(f"{pin['name']} unplaced")
            continue
        layer, (px0, py0, px1, py1) = pin["shapes"][0]
        if py0 > y0 + 0.001:
            wrong.append(f"{pin['name']} off the bottom edge")
        elif layer not in targets["pin_layers"]:
            wrong.append(f"{pin['name']} on {layer}")
        elif pin["name"].startswith("box_") != ((px0 + px1) / 2 < middle):
            wrong.append(f"{pin['name']} on the wrong half")
    report.check("pin sides", signals and not wrong,
                 f"{len(signals)} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))
    report.check("settings pin layers", set(config["pin_layers"]) == targets["pin_layers"],
                 f"pins on {' '.join(config['pin_layers'])}")


def check_top(report, design, plan, config, masters, stage):
    found = check_common(report, "paterna_rtu", design, plan, config, masters, stage)
    if not found:
        return
    blocks, cells = found
    targets = TARGETS["paterna_rtu"]
    core = [(x / 1000, y / 1000) for x, y in plan["core"]]

    # The L: a 2:1 box less the upper-right notch
    cx0, cy0, cx1, cy1 = bbox(core)
    width, height = cx1 - cx0, cy1 - cy0
    notch = [(x, y) for x, y in core if cx0 < x < cx1 and cy0 < y < cy1]
    shape_ok = len(core) == 6 and len(notch) == 1 and abs(width / height - targets["aspect"]) <= 0.02
    if shape_ok:
        nx, ny = notch[0]
        notch_width, notch_height = (cx1 - nx) / width, (cy1 - ny) / height
        shape_ok = abs(notch_width - targets["notch"][0]) <= 0.01 and abs(notch_height - targets["notch"][1]) <= 0.01 \
            and not inside(core, (nx + cx1) / 2, (ny + cy1) / 2)
    report.check("L shape", shape_ok, f"core box {width:.1f} x {height:.1f} um with "
                 + (f"a notch of {notch_width:.0%} by {notch_height:.0%} at the upper right" if shape_ok else "no proper notch"))
    if not shape_ok:
        return
    dx0, dy0, dx1, dy1 = bbox(design["die"])
    die_notch = [(x, y) for x, y in design["die"] if dx0 < x < dx1 and dy0 < y < dy1]

    # Slices: two rows of two with the plan's orientations, a plain channel and the spine between them
    slices = sorted((b for b in blocks if b["master"] == "rtu_slice"),
                    key=lambda b: [int(number) for number in re.findall(r"\d+", b["name"])])
    report.check("slices", len(slices) == 4, f"{len(slices)} slices")
    if len(slices) != 4:
        return
    boxes = [box_of(s, masters) for s in slices]
    orientations = [s["orientation"] for s in slices]
    report.check("slice orientations", orientations == targets["slice_orientations"],
                 f"{' '.join(orientations)}, target {' '.join(targets['slice_orientations'])}")
    rows_ok = boxes[0][1] == boxes[1][1] and boxes[2][1] == boxes[3][1] and boxes[0][0] == boxes[2][0] \
        and boxes[1][0] == boxes[3][0] and boxes[0][2] <= boxes[1][0] and boxes[0][3] <= boxes[2][1]
    report.check("slice grid", rows_ok, "slice 0 lower left, 1 lower right, 2 upper left, 3 upper right")
    channel = boxes[1][0] - boxes[0][2]
    spine = boxes[2][1] - boxes[0][3]
    report.check("channel", 0 < channel <= targets["channel"], f"{channel:.2f} um between the slice columns")
    report.check("spine", abs(spine - targets["spine"]) <= SPINE_TOLERANCE, f"{spine:.2f} um between the slice rows")
    report.check("slices left of the notch", all(b[2] <= nx for b in boxes), "the full-height part holds the slices")
    lane = [(boxes[0][2], boxes[0][1], boxes[1][0], boxes[0][3]), (boxes[2][2], boxes[2][1], boxes[3][0], boxes[2][3])]
    crowded = [c["name"] for c in cells if any(overlaps(box_of(c, masters), box) for box in lane)]
    report.check("plain channel", not crowded, f"{len(crowded)} cells in the channel between the slice columns")

    # Page banks under the notch, beside the inner corner
    banks = [b for b in blocks if b["master"] == "fakeram_256x64"]
    placed_ok = len(banks) == 4 and all(box_of(b, masters)[0] >= nx and box_of(b, masters)[3] <= ny for b in banks)
    report.check("page banks", placed_ok, f"{len(banks)} banks in the part under the notch")
    check_sram_sides(report, blocks, masters, core, None)

    # Pins: L1 on the notch's inner edges, box tester on the bottom edge under its slice, the rest on the left
    pin_x, pin_y = die_notch[0] if die_notch else (nx, ny)
    wrong = []
    signals = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        if not pin["shapes"]:
            wrong.append(f"{pin['name']} unplaced")
            continue
        layer, (px0, py0, px1, py1) = pin["shapes"][0]
        name = pin["name"]
        if name.startswith("l1_"):
            # The flow may keep these pins a set gap inside the notch, which the router takes for an obstruction.
            gap = float(config.get("notch_pin_gap", 0))
            on_edge = (abs(py1 + gap - pin_y) < 0.001 and px0 >= pin_x) or (abs(px1 + gap - pin_x) < 0.001 and py0 >= pin_y)
            if not on_edge:
                wrong.append(f"{name} off the notch's inner edges")
        elif name.startswith("box"):
            column = int(name[3]) % 2
            lower = boxes[column]
            if py0 > dy0 + 0.001 or layer != targets["box_layer"]:
                wrong.append(f"{name} off the bottom edge or not on {targets['box_layer']}")
            elif not lower[0] <= (px0 + px1) / 2 <= lower[2]:
                wrong.append(f"{name} not under its slice column")
        elif px0 > dx0 + 0.001:
            wrong.append(f"{name} off the left edge")
    report.check("pin sides", signals and not wrong,
                 f"{len(signals)} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    # Each column's two box buses take different halves of the lower slice.
    halves_ok = True
    for column in (0, 1):
        lower = boxes[column]
        middle = (lower[0] + lower[2]) / 2
        sides = []
        for index in (column, column + 2):
            xs = [(p["shapes"][0][1][0] + p["shapes"][0][1][2]) / 2 for p in signals
                  if p["name"].startswith(f"box{index}_") and p["shapes"]]
            sides.append({x < middle for x in xs})
        halves_ok &= len(sides[0]) == 1 and len(sides[1]) == 1 and sides[0] != sides[1]
    report.check("box bus halves", halves_ok, "the buses of each column lie over different halves of its lower slice")


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def check_scan(report, design, level, need_chains):
    components = {c["name"]: c for c in design["components"]}
    plain = [c["name"] for c in components.values() if SCAN_TWIN.match(c["master"])]
    report.check("scan flops", not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}

    net_of, loads, driver = {}, {}, {}
    for net, data in design["nets"].items():
        for instance, pin in data["pins"]:
            net_of[(instance, pin)] = net
            if instance != "PIN" and pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    stitched = [name for name in flops if (name, "SI") in net_of]
    if not stitched:
        report.check("scan chains", not need_chains, f"not stitched yet ({len(flops)} scan flops)")
        return

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(100):
            ports = [pin for owner, pin in design["nets"].get(net, {"pins": []})["pins"] if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            owner = driver[net][0]
            master = components[owner]["master"]
            if master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            elif re.match(r"^(BUF|INV|HB)", master):
                net = net_of.get((owner, "A"))
            else:
                return None
        return None

    # Chains from each scan input, through SI and QN and across buffers, to a scan output or into a slice
    own, through, seen, problems = [], 0, set(), []
    ports = {p["name"]: p["net"] for p in design["pins"]}
    inputs = sorted((name for name in ports if re.match(r"scan_in\[\d+\]$", name)), key=lambda n: int(n[8:-1]))
    def reach(net):
        """Loads of a net and of the buffers and inverters that it drives, the scan step first."""
        found, nets = [], [net]
        while nets:
            for instance, pin in loads.get(nets.pop(), []):
                if instance != "PIN" and re.match(r"^(BUF|INV|HB)", components[instance]["master"]) and pin == "A":
                    nets.append(net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return sorted(found, key=lambda load: load[1] != "SI")

    for port in inputs:
        net, chain, end = ports[port], [], None
        while net is not None and end is None:
            step = None
            for instance, pin in reach(net):
                if instance == "PIN":
                    if not pin.startswith("scan_out"):
                        continue
                    end = pin
                elif components[instance]["master"] == "rtu_slice" and pin.startswith("scan_in"):
                    end = "slice"
                elif instance in flops and pin == "SI" and instance not in seen:
                    step = net_of.get((instance, "QN"))
                    chain.append(instance)
                    seen.add(instance)
                else:
                    continue
                break
            net = step
        if end == "slice":
            through += 1
            continue
        own.append(chain)
        if not chain or not (end or "").startswith("scan_out"):
            problems.append(f"{port} ends {'at ' + end if end else 'open'} after {len(chain)} flops")
        clocks = {clock_port(flop) for flop in chain}
        if len(clocks) > 1:
            problems.append(f"{port} mixes the clocks {' '.join(sorted(map(str, clocks)))}")
        if chain and re.search(r"\.first(\[\d+\])?\$", chain[-1]):
            problems.append(f"{port} ends on the synchronizer stage {chain[-1]}")
    target = TARGETS[level]["chains"]
    report.check("scan chain count", len(own) == target and through == TARGETS[level].get("slice_chains", 0),
                 f"{len(own)} chains of this level, target {target}; {through} through slices")
    report.check("scan chain ends", not problems, f"{len(problems)} faults" + (f", such as {problems[0]}" if problems else ""))
    longest = max((len(chain) for chain in own), default=0)
    report.check("scan chain length", longest <= MOST_FLOPS_IN_CHAIN,
                 f"longest {longest} flops, most allowed {MOST_FLOPS_IN_CHAIN}")
    missing = len(flops) - len(seen)
    report.check("scan coverage", missing == 0, f"{missing} scan flops on no chain")
    synchronizers = [c["name"] for c in components.values() if c["master"].startswith(SYNCHRONIZER)
                     and (c["name"], "SI") in net_of]
    report.check("synchronizers off chains", not synchronizers, f"{len(synchronizers)} reset synchronizer flops on chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--plan", type=Path, required=True, help="floorplan.json of the flow")
    parser.add_argument("--settings", type=Path, required=True, help="the level's settings file")
    parser.add_argument("--kit", type=Path, help="kit.json, whose cell and macro LEFs are read")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="a further LEF, such as a slice's")
    parser.add_argument("--stage", choices=["floorplan", "taps", "placed"], default="placed")
    parser.add_argument("--chains", action="store_true", help="fail when the scan chains are not stitched")
    args = parser.parse_args()

    lefs = list(args.lef)
    if args.kit:
        kit = json.loads(args.kit.read_text())
        lefs = kit["cell_lefs"] + kit["macro_lefs"] + lefs
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    plan = json.loads(args.plan.read_text())
    config = settings.read(args.settings)
    report = Report()
    if args.level == "rtu_slice":
        check_slice(report, design, plan, config, masters, args.stage)
    else:
        check_top(report, design, plan, config, masters, args.stage)
    if args.stage != "floorplan":
        check_scan(report, design, args.level, args.chains)
    print(f"floorplan_check {args.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
