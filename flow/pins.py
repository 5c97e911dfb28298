#!/usr/bin/env python3
"""Pin places of one level, written as a Tcl list for the pin stage."""

import bisect
import json
import re
import sys
from pathlib import Path

import settings

# Track offset and pitch from the die origin in nm, as flow/tracks.tcl makes them, and the least wire width.
TRACKS = {"M3": (9, 36), "M4": (12, 48), "M5": (9, 48), "M6": (16, 64), "M7": (16, 64)}
WIDTH = {"M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}

# Slice pins in the order that they take along the edge, from the middle outwards on the right half.
SLICE_RIGHT = ["clk", "rst", "scan_en", "slice_id", "cfg_", "scan_in", "scan_out", "miss_rsp_", "miss_req_",
               "spill_", "fill_", "leaf_", "hit_", "ray_in_"]
SLICE_LEFT = ["box_req_", "box_rsp_"]

# Top pins on the left edge, bottom to top
TOP_LEFT = ["scan_in", "scan_out", "ring_", "hit_", "clk", "rst_n", "scan_en", "leaf_", "ray_"]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ordered(ports, prefixes):
    def rank(name):
        for number, prefix in enumerate(prefixes):
            if name == prefix or name.startswith(prefix) and (prefix.endswith("_") or name[len(prefix)] == "["):
                return number
        sys.exit(f"pins: no edge for port {name}")
    return sorted(ports, key=lambda name: (rank(name), natural(name)))


class Straps:
    """Supply straps of the grid, which a pin on the same layer must not face."""

    def __init__(self, config, plan):
        self.origin = plan["core"][0]
        self.straps = {}
        for layer in TRACKS:
            values = config.get(f"grid_{layer.lower()}")
            if values:
                if values[3] == "channel":
                    values = values[:3] + [plan["strap_offsets"][layer] / 1000]
                self.straps[layer] = [int(round(float(value) * 1000)) for value in values]

    def clear(self, layer, position):
        if layer not in self.straps:
            return True
        width, spacing, pitch, offset = self.straps[layer]
        start = self.origin[0] if layer in ("M3", "M5", "M7", "M9") else self.origin[1]
        reach = width // 2 + WIDTH[layer] // 2 + 50
        for centre in (start + offset, start + offset + width + spacing):
            if abs((position - centre + pitch // 2) % pitch - pitch // 2) < reach:
                return False
        return True


def slots(layers, low, high, straps, step=2):
    """Track positions on the layers between low and high, every step-th track of each layer, clear of straps."""
    found = []
    for layer in layers:
        offset, pitch = TRACKS[layer]
        first = -(-(low - offset) // pitch)
        for number in range(first, (high - offset) // pitch + 1):
            position = offset + number * pitch
            if number % step == 0 and straps.clear(layer, position):
                found.append((position, layer))
    return sorted(found)


def spread(names, places):
    if len(places) < len(names):
        sys.exit(f"pins: {len(names)} pins for {len(places)} places")
    if len(names) == 1:
        return [(names[0], *places[len(places) // 2])]
    step = (len(places) - 1) / (len(names) - 1)
    return [(name, *places[round(number * step)]) for number, name in enumerate(names)]


def align(bus, places):
    """Each pin of a bus, taken in order, on the free track nearest its slice pin, so that its wire needs no jog."""
    if len(places) < len(bus):
        sys.exit(f"pins: {len(bus)} pins for {len(places)} places")
    positions = [position for position, _ in places]
    placed, start = [], 0
    for number, (x, name) in enumerate(bus):
        last = len(places) - (len(bus) - number)
        index = bisect.bisect_left(positions, x)
        if index > 0 and (index == len(positions) or x - positions[index - 1] <= positions[index] - x):
            index -= 1
        index = min(max(index, start), last)
        placed.append((name, *places[index]))
        start = index + 1
    return placed


def pack(names, places):
    if len(places) < len(names):
        sys.exit(f"pins: {len(names)} pins for {len(places)} places")
    return [(name, *place) for name, place in zip(names, places)]


def edge_pin(name, position, layer, edge, line, length, gap=0):
    """Pin shape inside the die against an edge: 'bottom' and 'left' at 0, 'below' and 'beside' at line, less gap."""
    width = WIDTH[layer]
    if edge == "bottom":
        return (name, layer, position, length // 2, width, length)
    if edge == "below":
        return (name, layer, position, line - gap - length // 2, width, length)
    if edge == "left":
        return (name, layer, length // 2, position, length, width)
    if edge == "beside":
        return (name, layer, line - gap - length // 2, position, length, width)
    raise ValueError(edge)


def read_facts(path):
    """Ports, and the box-tester pins of each placed slice by slice number and pin name."""
    ports, by_instance = [], {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports.append(fields[1])
        elif fields[0] == "slice_pin":
            instance, pin, x, y = fields[1:5]
            by_instance.setdefault(instance, {})[pin] = (int(round(float(x) * 1000)), int(round(float(y) * 1000)))
    order = sorted(by_instance, key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    slices = [by_instance[name] for name in order]
    return ports, slices


def slice_pins(config, plan, ports):
    straps = Straps(config, plan)
    length = int(round(float(config["pin_length"]) * 1000))
    layers = config["pin_layers"]
    width = max(x for x, _ in plan["die"])
    middle = width // 2
    left = ordered([name for name in ports if name.startswith("box_")], SLICE_LEFT)
    right = ordered([name for name in ports if not name.startswith("box_")], SLICE_RIGHT)
    placed = spread(left, slots(layers, 2000, middle - 1000, straps))
    placed += spread(right, slots(layers, middle + 1000, width - 2000, straps))
    return [edge_pin(name, position, layer, "bottom", 0, length) for name, position, layer in placed]


def top_pins(config, plan, ports, slices):
    straps = Straps(config, plan)
    length = int(round(float(config["pin_length"]) * 1000))
    pins = []

    # Box tester: each bus on the free M7 tracks straight below its slice pins, in their order
    # A pin that sits off its slice pin's line needs a jog in the spine, whose horizontal tracks the spine's own buses
    # fill. Spread evenly over the bus, pins sat up to a strap's width off, and two of those jogs ended over a lower
    # slice, where no horizontal track is free (run route-6).
    layers = config["bottom_pin_layers"]
    buses = {}
    for name in (name for name in ports if name.startswith("box")):
        number, pin = int(name[3]), "box" + name[4:]
        if number >= len(slices) or pin not in slices[number]:
            sys.exit(f"pins: no slice pin {pin} for port {name}")
        buses.setdefault(number, []).append((slices[number][pin][0], name))
    for bus in buses.values():
        bus.sort()
        places = slots(layers, bus[0][0], bus[-1][0], straps, step=1)
        pins += [edge_pin(name, position, layer, "bottom", 0, length) for name, position, layer in align(bus, places)]

    # L1 port on the two inner edges of the notch, from the inner corner outwards
    # The router takes the notch for an obstruction, so these pins keep a gap from its edges.
    notch_x, notch_y = plan["notch"]
    gap = int(round(float(config.get("notch_pin_gap", 0)) * 1000))
    requests = ordered([name for name in ports if name.startswith("l1_req_")], ["l1_req_"])
    responses = ordered([name for name in ports if name.startswith("l1_rsp_")], ["l1_rsp_"])
    places = slots(config["notch_hor_pin_layers"], notch_x + 2000, max(x for x, _ in plan["die"]) - 2000, straps)
    pins += [edge_pin(name, position, layer, "below", notch_y, length, gap)
             for name, position, layer in pack(requests, places)]
    places = slots(config["notch_ver_pin_layers"], notch_y + 2000, max(y for _, y in plan["die"]) - 2000, straps)
    pins += [edge_pin(name, position, layer, "beside", notch_x, length, gap)
             for name, position, layer in pack(responses, places)]

    # Everything else on the left edge, level with the spine
    rest = ordered([name for name in ports if not name.startswith(("box", "l1_"))], TOP_LEFT)
    low, high = plan["spine"]
    places = slots(config["left_pin_layers"], low + 1000, high - 1000, straps)
    while len(places) < len(rest):
        low, high = low - 1000, high + 1000
        places = slots(config["left_pin_layers"], low, high, straps)
    pins += [edge_pin(name, position, layer, "left", 0, length) for name, position, layer in spread(rest, places)]
    return pins


def main():
    settings_file, plan_file, facts_file, results = sys.argv[1:5]
    config = settings.read(settings_file)
    plan = json.loads(Path(plan_file).read_text())
    ports, slices = read_facts(facts_file)
    pins = top_pins(config, plan, ports, slices) if plan["level"] == "paterna_rtu" else \
        slice_pins(config, plan, ports)
    if len(pins) != len(ports):
        sys.exit(f"pins: {len(pins)} of {len(ports)} ports placed")
    lines = ["# Generated by flow/pins.py; do not edit.", "set pin_places {"]
    for name, layer, x, y, width, height in pins:
        lines.append(f"    {{{{{name}}} {layer} {x / 1000:.3f} {y / 1000:.3f} {width / 1000:.3f} {height / 1000:.3f}}}")
    lines.append("}")
    Path(results, "pins_plan.tcl").write_text("\n".join(lines) + "\n")
    print(f"pins: {len(pins)} pins placed")


if __name__ == "__main__":
    main()
