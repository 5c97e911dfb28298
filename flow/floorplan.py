#!/usr/bin/env python3
"""Die, core, macro places and blockages of one level, written as Tcl variables for the floorplan stage."""

import json
import math
import re
import sys
from pathlib import Path

import settings

# Lengths are whole nanometres, the database unit of the kit.
SITE = 54
ROW = 270
PIN_PERIOD = 144
PIN_TRACK = 9
# SRAM pins sit 12 nm past each 48 nm step from the macro origin, as do the M4 tracks from the die origin.
M4_PITCH = 48


def um(value):
    return int(round(float(value) * 1000))


def text(value):
    return f"{value / 1000:.3f}"


def down(value, grid):
    return value // grid * grid


def near(value, grid):
    return (value + grid // 2) // grid * grid


def read_facts(path):
    masters, macros = {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "master":
            name, width, height, block, count = fields[1:]
            masters[name] = {"width": um(width), "height": um(height), "block": block == "1", "count": int(count)}
        elif fields[0] == "macro":
            macros.append({"name": fields[1], "master": fields[2]})
    for macro in macros:
        macro["width"] = masters[macro["master"]]["width"]
        macro["height"] = masters[macro["master"]]["height"]
    return masters, sorted(macros, key=lambda macro: macro["name"])


def scan_twin(name):
    return re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", name)


def cell_area(masters):
    """Standard-cell area in nm2, each plain flop counted as its scan twin."""
    total = 0
    for name, master in masters.items():
        if master["block"] or not master["count"]:
            continue
        twin = masters.get(scan_twin(name), master)
        total += master["count"] * twin["width"] * twin["height"]
    return total


def tap_area(masters, rows, row_width, distance):
    tap = next(master for name, master in masters.items() if name.startswith("TAPCELL") and name.endswith("_R"))
    per_row = 2 + row_width / (2 * distance)
    return round(rows * per_row) * tap["width"] * tap["height"]


def slice_plan(config, masters, macros):
    margin = um(config["core_margin"])
    halo = um(config["macro_halo"])
    distance = um(config["tap_distance"])
    fixed = cell_area(masters) + sum(macro["width"] * macro["height"] for macro in macros)

    # The outline is fixed in the settings. The core takes whole row pairs, and the die width is 18 nm past a
    # multiple of 144 nm, so a copy mirrored in x at a multiple of 144 nm keeps its pins on the M3 and M5 tracks.
    die_width, die_height = (um(value) for value in config["die_size"])
    rows = 2 * round((die_height - 2 * margin) / ROW / 2)
    core_height = rows * ROW
    sites = round((die_width - 2 * margin) / SITE)
    while (sites * SITE + 2 * margin) % PIN_PERIOD != 2 * PIN_TRACK:
        sites += 1
    core_width = sites * SITE
    taps = tap_area(masters, rows, core_width, distance)

    die = (core_width + 2 * margin, core_height + 2 * margin)
    left, bottom, right, top = margin, margin, margin + core_width, margin + core_height

    # Macros along the top edge, away from the pins on the bottom edge
    # The node-data pair faces across a channel for the request registers; the stack file stands back to back
    # with the second one, pins towards the stack logic. Ray state and the two tag files hold the right edge.
    by_master = {}
    for macro in macros:
        by_master.setdefault(macro["master"], []).append(macro)
    node_data = by_master["fakeram_256x128"]
    stack = by_master["fakeregfile_128x64"][0]
    ray_state = by_master["fakeram7_64x256"][0]
    tags = by_master["fakeregfile_32x46"]

    places = []

    def place(macro, x, y, orientation):
        places.append({"name": macro["name"], "master": macro["master"], "x": down(x, SITE),
                       "y": down(down(y, ROW), M4_PITCH),
                       "width": macro["width"], "height": macro["height"], "orientation": orientation})

    channel = um(config["node_data_channel"])
    x = left
    place(node_data[0], x, top - node_data[0]["height"], "MY")
    x += node_data[0]["width"] + channel
    place(node_data[1], x, top - node_data[1]["height"], "R0")
    x += node_data[1]["width"] + halo
    place(stack, x, top - stack["height"], "MY")
    place(ray_state, right - ray_state["width"], top - ray_state["height"], "R0")
    y = top - ray_state["height"] - halo
    for tag in tags:
        y -= tag["height"]
        place(tag, right - tag["width"], y, "R0")
        y -= halo

    area = fixed + taps
    return {
        "level": "rtu_slice",
        "die": [[0, 0], [die[0], 0], [die[0], die[1]], [0, die[1]]],
        "core": [[left, bottom], [right, bottom], [right, top], [left, top]],
        "core_area_um2": core_width * core_height / 1e6,
        "cell_area_um2": (area - sum(m["width"] * m["height"] for m in macros)) / 1e6,
        "macro_area_um2": sum(m["width"] * m["height"] for m in macros) / 1e6,
        "utilization_pct": 100 * area / (core_width * core_height),
        "macros": places,
        "blockages": [],
    }


def top_plan(config, masters, macros):
    notch_width = float(config["notch_width"])
    notch_height = float(config["notch_height"])
    margin = um(config["core_margin"])
    distance = um(config["tap_distance"])
    channel = um(config["slice_channel"])
    spine = um(config["spine_height"])
    bank_channel = um(config["bank_channel"])
    bank_offset = [um(value) for value in config["bank_offset"]]
    bank_pair_gap = um(config["bank_pair_gap"])

    slices = [macro for macro in macros if macro["master"] == "rtu_slice"]
    banks = [macro for macro in macros if macro["master"] == "fakeram_256x64"]
    if len(slices) != 4 or len(banks) != 4:
        sys.exit(f"floorplan: the top needs four slices and four page banks, not {len(slices)} and {len(banks)}")
    slices.sort(key=lambda macro: [int(number) for number in re.findall(r"\d+", macro["name"])])
    slice_width, slice_height = slices[0]["width"], slices[0]["height"]
    fixed = cell_area(masters) + sum(macro["width"] * macro["height"] for macro in macros)

    # The L's bounding box is fixed in the settings, in whole row pairs and sites, less the notch.
    die_width, die_height = (um(value) for value in config["die_size"])
    rows = 2 * round((die_height - 2 * margin) / ROW / 2)
    core_height = rows * ROW
    core_width = near(die_width - 2 * margin, SITE)
    notch_x = down(round((1 - notch_width) * core_width), SITE)
    if 2 * slice_width + channel + 2 * PIN_PERIOD > notch_x or 2 * slice_height + spine > core_height:
        sys.exit("floorplan: the slices and the spine do not fit the outline in the settings")
    notch_y = down(round((1 - notch_height) * core_height), ROW)
    core_area = core_width * core_height - (core_width - notch_x) * (core_height - notch_y)
    taps = tap_area(masters, rows, core_width * core_area / (core_width * core_height), distance)

    left, bottom = margin, margin
    core = [[left, bottom], [left + core_width, bottom], [left + core_width, bottom + notch_y],
            [left + notch_x, bottom + notch_y], [left + notch_x, bottom + core_height], [left, bottom + core_height]]
    die = [[0, 0], [core_width + 2 * margin, 0], [core_width + 2 * margin, notch_y + 2 * margin],
           [notch_x + 2 * margin, notch_y + 2 * margin], [notch_x + 2 * margin, core_height + 2 * margin],
           [0, core_height + 2 * margin]]

    # Slices in two rows of two around the spine
    # Every slice sits at a multiple of 144 nm in x, which keeps mirrored copies on the pin tracks.
    gap = down((core_height - 2 * slice_height - spine) // 2, ROW)
    if "slice_row_gap" in config:
        gap = down(um(config["slice_row_gap"]), ROW)
    x0 = -(-(left + gap) // PIN_PERIOD) * PIN_PERIOD
    x1 = down(x0 + slice_width + channel, PIN_PERIOD)
    y0 = bottom + gap
    y1 = y0 + slice_height + spine
    corners = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
    orientations = config["slice_orientations"]
    places = []
    for macro, (x, y), orientation in zip(slices, corners, orientations):
        places.append({"name": macro["name"], "master": macro["master"], "x": x, "y": y,
                       "width": slice_width, "height": slice_height, "orientation": orientation})

    # Page banks in facing pairs under the notch, beside the inner corner
    bank_width, bank_height = banks[0]["width"], banks[0]["height"]
    bank_y = down(down(bottom + notch_y - bank_offset[1] - bank_height, ROW), M4_PITCH)
    x = left + notch_x + bank_offset[0]
    for pair in range(2):
        for side, orientation in enumerate(("MY", "R0")):
            macro = banks[2 * pair + side]
            places.append({"name": macro["name"], "master": macro["master"], "x": down(x, SITE), "y": bank_y,
                           "width": bank_width, "height": bank_height, "orientation": orientation})
            x += bank_width + (bank_channel if side == 0 else bank_pair_gap)

    # The channel between the slice columns stays free of cells.
    blockages = [[x0 + slice_width, y0, x1, y0 + slice_height], [x0 + slice_width, y1, x1, y1 + slice_height]]

    # A strap layer whose offset is "channel" has a strap pair in the middle of the channel between the slice
    # columns, where it takes no track from the box wires that run down close to the channel on both sides.
    strap_offsets = {}
    for name, values in config.items():
        if name.startswith("grid_m") and isinstance(values, list) and values[3] == "channel":
            width, spacing, pitch = (um(value) for value in values[:3])
            middle = (x0 + slice_width + x1) // 2
            strap_offsets[name[len("grid_"):].upper()] = (middle - (2 * width + spacing) // 2 - left) % pitch

    area = fixed + taps
    return {
        "level": "paterna_rtu",
        "die": die,
        "core": core,
        "core_area_um2": core_area / 1e6,
        "cell_area_um2": (area - sum(m["width"] * m["height"] for m in macros)) / 1e6,
        "macro_area_um2": sum(m["width"] * m["height"] for m in macros) / 1e6,
        "utilization_pct": 100 * area / core_area,
        "macros": places,
        "blockages": blockages,
        "spine": [y0 + slice_height, y1],
        "channel": [x0 + slice_width, x1],
        "notch": [left + notch_x + margin, bottom + notch_y + margin],
        "strap_offsets": strap_offsets,
    }


def polygon(points):
    return " ".join(f"{text(x)} {text(y)}" for x, y in points)


def write_tcl(plan, path):
    lines = ["# Generated by flow/floorplan.py; do not edit.",
             f"set die_area {{{polygon(plan['die'])}}}",
             f"set core_area {{{polygon(plan['core'])}}}"]
    places = " ".join(f"{{{{{macro['name']}}} {text(macro['x'])} {text(macro['y'])} {macro['orientation']}}}"
                      for macro in plan["macros"])
    lines.append(f"set macro_places {{{places}}}")
    regions = " ".join("{" + " ".join(text(value) for value in region) + "}" for region in plan["blockages"])
    lines.append(f"set placement_blockages {{{regions}}}")
    offsets = " ".join(f"{layer} {text(offset)}" for layer, offset in plan.get("strap_offsets", {}).items())
    lines.append(f"set strap_offsets {{{offsets}}}")
    path.write_text("\n".join(lines) + "\n")


def main():
    settings_file, facts_file, results = sys.argv[1:4]
    config = settings.read(settings_file)
    masters, macros = read_facts(facts_file)
    plan = top_plan(config, masters, macros) if any(m["master"] == "rtu_slice" for m in macros) \
        else slice_plan(config, masters, macros)
    results = Path(results)
    write_tcl(plan, results / "floorplan_plan.tcl")
    (results / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = plan["die"]
    print(f"floorplan: {plan['level']} die {text(max(p[0] for p in die))} x {text(max(p[1] for p in die))} um, "
          f"core {plan['core_area_um2']:.0f} um2, cells {plan['cell_area_um2']:.0f} um2, "
          f"macros {plan['macro_area_um2']:.0f} um2, utilization {plan['utilization_pct']:.1f}%")


if __name__ == "__main__":
    main()
