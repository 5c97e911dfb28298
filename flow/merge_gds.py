#!/usr/bin/env python3
"""GDS of a routed level: the DEF's wires and vias, with every cell and block drawn from its own GDS."""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology):
    """The LEF/DEF layer map of the kit's KLayout technology file."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"merge_gds: {technology} has no LEF/DEF layer map")
    return db.LayerMap.from_string(text.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))


def technology_dbu(technology):
    """Database unit of the kit's KLayout technology file, in um."""
    text = ElementTree.parse(technology).getroot().findtext("dbu")
    if not text:
        sys.exit(f"merge_gds: {technology} has no database unit")
    return float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--kit", required=True, help="kit.json of the flow's kit set-up")
    parser.add_argument("--block", action="append", default=[], help="LEF and GDS of a hardened block, as LEF:GDS")
    parser.add_argument("--name", required=True, help="name of the level")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a drawing")
    args = parser.parse_args()
    kit = json.load(open(args.kit))
    technology = f"{kit['platform']}/KLayout/asap7.lyt"
    blocks = [block.split(":") for block in args.block]
    # The reader takes a relative LEF path from the DEF's folder and only warns when it finds nothing there, which
    # leaves a block's size unknown and its mirrored copies off their places, so every path is made absolute.
    lefs = [os.path.abspath(path) for path in
            [kit["tech_lef"], *kit["cell_lefs"], *kit["macro_lefs"], *(lef for lef, _ in blocks)]]
    drawings = [*kit["gds"], *(gds for _, gds in blocks)]

    # Layout from the DEF, every cell left as an empty ghost
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.layer_map = layer_map(technology)
    # The DEF counts in nm and the kit's drawings in quarter nm. Read the DEF at the drawings' unit, because a GDS
    # read into the layout later sets its unit and leaves shapes already read at their integer values.
    config.dbu = technology_dbu(technology)
    config.create_other_layers = False
    # Via cells are named after the level, so that a block's own vias never stand in for the level's.
    config.via_cellname_prefix = f"{args.name}_VIA_"
    layout = db.Layout()
    layout.dbu = config.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Drawings
    # A ghost cell takes the first drawing of its name, and a later GDS never adds shapes to a cell already drawn, so
    # a block's copies of the kit's cells fall away.
    for path in drawings:
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, gds_options)
        if abs(layout.dbu - config.dbu) > 1e-9:
            sys.exit(f"merge_gds: {path} changed the database unit to {layout.dbu} um")
        drawn = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()} - before
        print(f"merge_gds: {path}: {len(drawn)} cells drawn")

    # Cells of the GDS libraries that the level does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        if cell_index not in used:
            layout.prune_cell(cell_index, -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"merge_gds: {name} has no drawing{'' if name in missing else ', as allowed'}")
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells without a drawing")

    layout.write(args.output)
    print(f"merge_gds: {args.output}: top {top.name}, {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()
