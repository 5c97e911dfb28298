#!/usr/bin/env python3
"""Static IR drop report of one level from the analysis's log and voltage files, with a drop map as PNG."""

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

# A bin spans two cell rows, so that every bin over standard cells holds rail pins.
BIN_UM = 1.08
PICTURE_WIDTH = 800
# Largest gap to sign-off's worst drop, in points of the supply
SIGNOFF_TOLERANCE = 0.05


def read_log(path):
    """{net: {key: value}} from the analysis's summaries."""
    found, net = {}, None
    for line in path.read_text().splitlines():
        match = re.match(r"(Net|Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|"
                         r"Percentage drop)\s*:\s*(\S+)", line)
        if not match:
            continue
        key, value = match.groups()
        if key == "Net":
            net = value
            found[net] = {}
        elif net:
            found[net][key] = float(value)
    return found


def read_pins(path):
    """Rows of (instance, x, y, volts) of the voltage file."""
    rows = []
    with path.open() as file:
        for row in csv.DictReader(file):
            name = row["Instance"].replace("\\", "")
            rows.append((name, float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    return rows


def read_die(path):
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            values = [float(value) for value in fields[1:]]
            return list(zip(values[0::2], values[1::2]))
    raise SystemExit(f"ir_report: no die outline in {path}")


def inside(x, y, polygon):
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def colour(share):
    """Blue through green and yellow to red for a share from 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(path, die, nets, scale_mv):
    """Worst drop of either rail in each bin, on one colour scale from 0 to scale_mv; white outside the die."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    columns = max(1, round((max(xs) - min(xs)) / BIN_UM))
    rows = max(1, round((max(ys) - min(ys)) / BIN_UM))
    zoom = max(1, PICTURE_WIDTH // columns)
    worst = {}
    for drops in nets.values():
        for x, y, drop in drops:
            column = min(columns - 1, int((x - min(xs)) / BIN_UM))
            row = min(rows - 1, int((max(ys) - y) / BIN_UM))
            if drop > worst.get((column, row), -1.0):
                worst[(column, row)] = drop
    picture = []
    for row in range(rows):
        y = max(ys) - (row + 0.5) * BIN_UM
        line = []
        for column in range(columns):
            x = min(xs) + (column + 0.5) * BIN_UM
            if not inside(x, y, die):
                pixel = (255, 255, 255)
            elif (column, row) in worst:
                pixel = colour(worst[(column, row)] * 1e3 / scale_mv)
            else:
                pixel = (200, 200, 200)
            line += [pixel] * zoom
        picture += [line] * zoom
    write_png(path, columns * zoom, rows * zoom, picture)
    return columns * zoom, rows * zoom


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("data", type=Path, help="folder of the analysis: ir.log, macros.tsv, NET.voltage.csv")
    parser.add_argument("--limit", type=float, required=True, help="largest drop of a rail, in percent of the supply")
    parser.add_argument("--outline", type=Path, required=True)
    parser.add_argument("--picture", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True, help="instance power table that the analysis read")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    if not args.signoff.is_file():
        raise SystemExit(f"ir_report: no sign-off report {args.signoff}")
    figures = json.loads(args.signoff.read_text()).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise SystemExit(f"ir_report: {args.signoff} has no ir_drop_pct")
    signoff_pct = float(figures["ir_drop_pct"])

    summaries = read_log(args.data / "ir.log")
    missing = [net for net in ("VDD", "VSS") if net not in summaries]
    if missing:
        raise SystemExit(f"ir_report: no result for {', '.join(missing)} in {args.data / 'ir.log'}")
    supply = summaries["VDD"]["Supply voltage"]

    lines = [f"Static IR drop of {args.level}",
             "",
             "This is a static analysis at the workload's power, as sign-off takes it. Each cell and SRAM draws its",
             f"power on the workload from {args.power},",
             "and each SRAM and hardened block also draws the figure given for it below. Each rail is fed over the",
             f"level's own supply pins on their top layer. Supply {supply:.2f} V (typical corner).",
             "",
             f"{'rail':<5} {'power mW':>9} {'worst mV':>9} {'worst %':>8} {'average mV':>11}  worst instance (pin, um)"]
    failed = []
    nets = {}
    for net in ("VDD", "VSS"):
        summary = summaries[net]
        pins = read_pins(args.data / f"{net}.voltage.csv")
        if not pins:
            raise SystemExit(f"ir_report: no pins in {net}.voltage.csv")
        drops = [(x, y, supply - volts if net == "VDD" else volts) for _, x, y, volts in pins]
        nets[net] = drops
        index = max(range(len(drops)), key=lambda i: drops[i][2])
        name, x, y, _ = pins[index]
        percent = 100.0 * drops[index][2] / supply
        lines.append(f"{net:<5} {summary['Total power'] * 1e3:>9.1f} {drops[index][2] * 1e3:>9.2f} {percent:>8.2f} "
                     f"{summary['Average IR drop'] * 1e3:>11.3f}  {name} ({x:.1f}, {y:.1f})")
        if percent > args.limit:
            failed.append(f"{net} {percent:.2f}%")

    lines += ["", f"Macro powers, of which the workload's share from the table, and the current that each draws at "
              f"{supply:.2f} V",
              f"{'instance':<40} {'master':<20} {'mW':>6} {'table':>6} {'mA':>7}"]
    macros = list(csv.reader((args.data / "macros.tsv").open(), delimiter="\t"))[1:]
    for instance, master, mw, table in macros:
        lines.append(f"{instance:<40} {master:<20} {float(mw):>6.1f} {float(table):>6.1f} {float(mw) / supply:>7.2f}")
    total = sum(float(row[2]) for row in macros)
    lines.append(f"{'all macros':<40} {'':<20} {total:>6.1f} {'':>6} {total / supply:>7.2f}")

    scale = max(drop for drops in nets.values() for _, _, drop in drops) * 1e3
    width, height = drop_map(args.picture, read_die(args.outline), nets, scale)
    lines += ["", f"Drop map: {args.picture.name}, {width} x {height} pixels in bins of {BIN_UM} um, the worse rail in "
              f"each bin from "
              f"0 (blue) to {scale:.2f} mV (red); grey has no supply pin, white is outside the die."]

    worst = max(100.0 * max(drop for _, _, drop in nets[net]) / supply for net in nets)
    gap = worst - signoff_pct
    table = lines.index("") + 1 + lines[lines.index("") + 1:].index("") + 1
    lines[table:table] = [f"Sign-off gives a worst drop of {signoff_pct:.2f}% ({args.signoff}), and this analysis "
                          f"{worst:.2f}% ({gap:+.2f} points, at most {SIGNOFF_TOLERANCE} apart).", ""]
    if abs(gap) > SIGNOFF_TOLERANCE:
        failed.append(f"{gap:+.2f} points from sign-off")

    verdict = "FAIL" if failed else "PASS"
    lines += ["", f"ir {args.level}: {verdict} (worst rail {worst:.2f}% against {args.limit:g}%, sign-off "
              f"{signoff_pct:.2f}%, static, workload power"
              + (f"; failing: {', '.join(failed)})" if failed else ")")]
    args.output.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
