#!/usr/bin/env python3
"""Build the RVT and LVT library set of the ASAP7 kit in a folder outside the repository."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("RVT", "LVT")
CORNERS = ("SS", "TT", "FF")
PARTS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram_256x64")

# OpenSTA reads this condition on the clock gate's falling arc as switching its default arc off whenever ENA or SE
# is held at 1, so registers behind a gate go untimed in shift mode. Our copy drops the condition.
GATE_ARC = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("setup_kit: FLOW_HOME is not set")
    folder = Path(home) / "platforms" / "asap7"
    if not folder.is_dir():
        sys.exit(f"setup_kit: no ASAP7 platform in {folder}")
    return folder


def source(folder, part, flavour, corner, date):
    for suffix in (".lib.gz", ".lib"):
        path = folder / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{date}{suffix}"
        if path.exists():
            return path
    sys.exit(f"setup_kit: the kit has no {part} {flavour} {corner} Liberty")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def cell_libraries(folder, out):
    found = {}
    for corner in CORNERS:
        found[corner] = []
        for flavour in FLAVOURS:
            for part, date in PARTS:
                text = read_text(source(folder, part, flavour, corner, date))
                if part == "SEQ":
                    text, count = GATE_ARC.subn(r"\1", text)
                    if not count:
                        sys.exit(f"setup_kit: the clock gate arc was not found in SEQ {flavour} {corner}")
                target = out / "lib" / corner / f"asap7sc7p5t_{part}_{flavour}_{corner}.lib"
                write_if_changed(target, text)
                found[corner].append(target)
    return found


def macro_views(folder):
    libs, lefs = [], []
    for name in MACROS:
        lib = folder / "lib" / "NLDM" / f"{name}.lib"
        lef = folder / "lef" / f"{name}.lef"
        for path in (lib, lef):
            if not path.exists():
                sys.exit(f"setup_kit: missing {path}")
        libs.append(lib)
        lefs.append(lef)
    return libs, lefs


def layout_views(folder):
    tech = folder / "lef" / "asap7_tech_1x_201209.lef"
    cells = [folder / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L")]
    gds = [folder / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in ("R", "L")]
    for path in (tech, *cells, *gds):
        if not path.exists():
            sys.exit(f"setup_kit: missing {path}")
    return tech, cells, gds


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(str(path).encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the library set, such as build/kit")
    out = parser.parse_args().out.resolve()
    folder = platform()

    libs = cell_libraries(folder, out)
    macro_libs, macro_lefs = macro_views(folder)
    tech, cell_lefs, gds = layout_views(folder)

    views = {
        "platform": str(folder),
        "flavours": list(FLAVOURS),
        "libs": {corner: [str(path) for path in paths] for corner, paths in libs.items()},
        "macro_libs": [str(path) for path in macro_libs],
        "tech_lef": str(tech),
        "cell_lefs": [str(path) for path in cell_lefs],
        "macro_lefs": [str(path) for path in macro_lefs],
        "gds": [str(path) for path in gds],
    }
    every = [path for paths in libs.values() for path in paths] + macro_libs + [tech] + cell_lefs + macro_lefs
    views["sha256"] = digest(every)

    # Same facts for make, for Tcl and for Python
    make = [f"KIT_LIBS_{corner} := {' '.join(map(str, paths))}" for corner, paths in libs.items()]
    make += [f"KIT_PLATFORM := {folder}",
             f"KIT_MACRO_LIBS := {' '.join(map(str, macro_libs))}",
             f"KIT_TECH_LEF := {tech}",
             f"KIT_CELL_LEFS := {' '.join(map(str, cell_lefs))}",
             f"KIT_MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
             f"KIT_GDS := {' '.join(map(str, gds))}"]
    tcl = [f"set kit_libs({corner}) [list {' '.join(map(str, paths))}]" for corner, paths in libs.items()]
    tcl += [f"set kit_platform {folder}",
            f"set kit_macro_libs [list {' '.join(map(str, macro_libs))}]",
            f"set kit_tech_lef {tech}",
            f"set kit_cell_lefs [list {' '.join(map(str, cell_lefs))}]",
            f"set kit_macro_lefs [list {' '.join(map(str, macro_lefs))}]",
            f"set kit_gds [list {' '.join(map(str, gds))}]"]
    header = "# Generated by flow/setup_kit.py from the installed ASAP7 kit; do not edit.\n"
    write_if_changed(out / "kit.mk", header + "\n".join(make) + "\n")
    write_if_changed(out / "kit.tcl", header + "\n".join(tcl) + "\n")
    write_if_changed(out / "kit.json", json.dumps(views, indent=2) + "\n")
    print(f"setup_kit: {sum(map(len, libs.values()))} cell libraries, {len(macro_libs)} macros in {out}")


if __name__ == "__main__":
    main()
