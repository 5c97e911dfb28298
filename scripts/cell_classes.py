#!/usr/bin/env python3
"""Placed standard cells of one or more levels by class, with their area, as an RST table."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLASSES = (
    ("logic", "Logic (synthesized gates and ties)"),
    ("scan", "Scan flops"),
    ("flops", "Flops off the chains (reset synchronizers)"),
    ("gates", "Clock gates"),
    ("taps", "Taps and end caps"),
    ("tree", "Clock tree buffers and inverters"),
    ("hold", "Hold buffers and delay cells"),
    ("ports", "Port buffers"),
    ("repair", "Repair buffers"),
)

# Names that the layout steps give the cells they add
TAP_NAME = re.compile(r"^(TAP|PHY)_")
TREE_NAME = re.compile(r"^(clkbuf|clkinv|clkload)_")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input\d+|output\d+|[^.]+port\d*|scan_out_\d+_buffer)$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap|fanout|buffer)\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
# Synthesis names its gates _123_ and keeps registers, clock gates and ties under their RTL path.
SYNTH_NAME = re.compile(r"^_\d+_$|\.")

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")
SCAN_MASTER = re.compile(r"^SDF")
FLOP_MASTER = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
GATE_MASTER = re.compile(r"^ICG")


def lef_sizes(paths):
    """Width and height in um of every standard cell in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def components(path):
    """Header count and (name, master, status) of every component of a DEF file."""
    declared = None
    found = []
    inside = False
    statement = []
    if not Path(path).is_file():
        sys.exit(f"cell_classes: no {path}")
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    status = next((word for word in statement if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "")
                    found.append((statement[1].replace("\\", ""), statement[2], status))
                statement = []
    if declared is None:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    return declared, found


def classify(name, master):
    if TAP_NAME.match(name) or TAP_MASTER.match(master):
        return "taps"
    if SCAN_MASTER.match(master):
        return "scan"
    if FLOP_MASTER.match(master):
        return "flops"
    if GATE_MASTER.match(master):
        return "gates"
    if TREE_NAME.match(name):
        return "tree"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "ports"
    if REPAIR_NAME.match(name):
        return "repair"
    if REMAP_NAME.match(name) or SYNTH_NAME.search(name):
        return "logic"
    return None


def count_level(path, sizes):
    declared, found = components(path)
    if declared != len(found):
        sys.exit(f"cell_classes: {path} declares {declared} components and lists {len(found)}")
    counts = collections.Counter()
    areas = collections.Counter()
    fill, fill_area, macros, unplaced, remapped = 0, 0.0, collections.Counter(), 0, 0
    delay_masters = collections.Counter()
    unknown = collections.Counter()
    for name, master, status in found:
        if master not in sizes:
            macros[master] += 1
            continue
        width, height = sizes[master]
        if FILL_MASTER.match(master):
            fill += 1
            fill_area += width * height
            continue
        kind = classify(name, master)
        if kind is None:
            unknown[re.sub(r"\d+", "N", name)] += 1
            continue
        counts[kind] += 1
        areas[kind] += width * height
        if status not in ("PLACED", "FIXED"):
            unplaced += 1
        if REMAP_NAME.match(name):
            remapped += 1
        if master.startswith("HB") and kind != "hold":
            delay_masters[kind] += 1
    if unknown:
        listed = ", ".join(f"{pattern} ({count})" for pattern, count in unknown.most_common(5))
        sys.exit(f"cell_classes: {path}: no class for {sum(unknown.values())} cells, such as {listed}")
    counted = sum(counts.values())
    if counted != declared - fill - sum(macros.values()):
        sys.exit(f"cell_classes: {path}: {counted} counted, not {declared} less fill and macros")
    if unplaced:
        sys.exit(f"cell_classes: {path}: {unplaced} cells are not placed")
    notes = [f"{path}: {declared} components, {fill} fill ({fill_area:.1f} um2), "
             f"macros {dict(macros)}, {counted} cells counted"]
    if remapped:
        notes.append(f"{path}: logic holds {remapped} gates that timing repair remapped")
    for kind, count in delay_masters.items():
        notes.append(f"{path}: {count} {dict(CLASSES)[kind].lower()} are delay cells (HB)")
    return {"counts": counts, "areas": areas, "fill": fill, "fill_area": fill_area, "macros": macros, "notes": notes}


BLOCK = re.compile(r"^(\.\. begin cell_classes\.py ((?:\S+=\S+ ?)+)\n)(.*?)(^\.\. end cell_classes\.py \2\n)", re.M | re.S)


def update(path, sizes, build):
    """Rewrites every table of a document between '.. begin cell_classes.py LEVEL=DEF ...' and its end marker.
    DEF paths that start with build/ are taken from the build folder given."""
    text = Path(path).read_text()

    def fill(match):
        begin, levels, _, end = match.groups()
        items = [re.sub(r"=build/", f"={build}/", item) for item in levels.split()]
        return f"{begin}\n{render(items, sizes)[0]}\n\n{end}"

    new, count = BLOCK.subn(fill, text)
    if not count:
        sys.exit(f"cell_classes: no marked table in {path}")
    Path(path).write_text(new)
    print(f"cell_classes: {count} tables of {path} written from {build}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=DEF", help="level name and its placed or routed DEF")
    parser.add_argument("--kit", type=Path, required=True, help="kit.json of the library set, for the cell LEFs")
    parser.add_argument("--update", metavar="RST", help="rewrite the marked tables of this document")
    parser.add_argument("--build", default="build", help="build folder for the DEF paths of --update")
    args = parser.parse_args()

    kit = json.loads(args.kit.read_text())
    sizes = lef_sizes(kit["cell_lefs"])
    if args.update:
        update(args.update, sizes, args.build)
    elif args.levels:
        text, notes = render(args.levels, sizes)
        print(text)
        for note in notes:
            print(note, file=sys.stderr)
    else:
        parser.error("give LEVEL=DEF arguments, or --update RST")


def render(items, sizes):
    results = {}
    for item in items:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell_classes: '{item}' is not LEVEL=DEF")
        results[level] = count_level(path, sizes)

    # A level that holds instances of another listed level also gets a column with those instances' cells added.
    columns = [(level, f"``{level}``", results[level]["counts"], results[level]["areas"]) for level in results]
    for level, result in results.items():
        inner = {master: number for master, number in result["macros"].items() if master in results}
        if not inner:
            continue
        counts = collections.Counter(result["counts"])
        areas = collections.Counter(result["areas"])
        for master, number in inner.items():
            for kind in results[master]["counts"]:
                counts[kind] += number * results[master]["counts"][kind]
                areas[kind] += number * results[master]["areas"][kind]
        label = f"``{level}`` with " + ", ".join(f"{number} x ``{master}``" for master, number in inner.items())
        columns.append((level, label, counts, areas))

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Class"]
    for _, label, _, _ in columns:
        lines += [f"     - {label} cells", "     - Area (um2)"]
    for kind, title in CLASSES:
        if not any(counts[kind] for _, _, counts, _ in columns):
            continue
        lines.append(f"   * - {title}")
        for _, _, counts, areas in columns:
            lines += [f"     - {counts[kind]:,}", f"     - {areas[kind]:,.1f}"]
    lines.append("   * - Total")
    for _, _, counts, areas in columns:
        lines += [f"     - {sum(counts.values()):,}", f"     - {sum(areas.values()):,.1f}"]
    if any(result["fill"] for result in results.values()):
        lines.append("   * - Fill, not counted above")
        for level, label, _, _ in columns:
            if label == f"``{level}``":
                lines += [f"     - {results[level]['fill']:,}", f"     - {results[level]['fill_area']:,.1f}"]
            else:
                lines += ["     -", "     -"]
    return "\n".join(lines), [note for result in results.values() for note in result["notes"]]


if __name__ == "__main__":
    main()
