#!/usr/bin/env python3
"""Supply current of each tap of the top"""

# The tap table of Proustite-RXBF integration, section Power taps, is this script's output (--rst).

import argparse
import csv
import hashlib
import json
import re
import sys

RAILS = ("VDD", "VSS")
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current")
# Taps must carry the rail's whole current to within this share, or the solver fed the rail elsewhere
SUM_TOLERANCE = 0.01
# Solver nodes are written to 0.1 nm, DEF boxes to 1 nm
SNAP_UM = 0.0005

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def fail(message):
    print(f"FAIL  tap currents: {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    return digest.hexdigest()


# Find the DEF that the run read, from the report's input hashes
def signed_off_def(report, run, override):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{run}/report.json has no inputs, so the DEF of the run is unknown")
    defs = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if len(defs) != 1:
        fail(f"{run}/report.json names {len(defs)} DEFs among its inputs, not one")
    path, digest = next(iter(defs.items()))
    chosen = override or path
    if sha256(chosen) != digest:
        fail(f"{chosen} differs from the DEF that the sign-off's run read ({path}, by its hash)")
    return chosen


# Read the supply pins' boxes from the DEF's PINS section, in um
def read_taps(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    taps = {rail: [] for rail in RAILS}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in RAILS:
            continue
        rail = net.group(1)
        ports = re.split(r"\+ PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            layer = re.search(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer and not place:
                continue
            if not layer or not place or place.group(3) not in ORIENTS:
                fail(f"{path}: a port of {rail} cannot be parsed: {' '.join(port.split())[:120]}")
            a, b, c, d = ORIENTS[place.group(3)]
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            corners = [(a * x + b * y, c * x + d * y) for x, y in ((x0, y0), (x1, y1))]
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            box = (
                (origin_x + min(x for x, _ in corners)) / scale, (origin_y + min(y for _, y in corners)) / scale,
                (origin_x + max(x for x, _ in corners)) / scale, (origin_y + max(y for _, y in corners)) / scale,
            )
            taps[rail].append({"layer": layer.group(1), "box": box, "nodes": set(), "amps": 0.0})
    for rail in RAILS:
        if not taps[rail]:
            fail(f"{path}: no pin boxes on {rail}")
    return die, taps


# Read the supply voltage that the solver used
def read_supply(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not found:
        fail(f"{path}: no supply voltage line")
    return float(found.group(1))


def tap_of(taps, layer, x, y):
    for tap in taps:
        x0, y0, x1, y1 = tap["box"]
        if layer == tap["layer"] and x0 - SNAP_UM <= x <= x1 + SNAP_UM and y0 - SNAP_UM <= y <= y1 + SNAP_UM:
            return tap
    return None


# Add the current of every segment that leaves a tap's nodes
# Each tap node is held at the supply, so every segment at it carries current away from it (into it on VSS),
# and the magnitudes add up.
def read_currents(path, taps):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        segments = 0
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = (row[column] for column in index)
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {','.join(row)[:80]}")
            segments += 1
            first = tap_of(taps, layer0, x0, y0)
            second = tap_of(taps, layer1, x1, y1)
            for tap, node in ((first, (layer0, x0, y0)), (second, (layer1, x1, y1))):
                if tap is not None:
                    tap["nodes"].add(node)
            if first is not None and second is not None and first is not second:
                fail(f"{path}:{number}: a segment joins two taps")
            if (first is None) != (second is None):
                (first or second)["amps"] += abs(amps)
    if segments == 0:
        fail(f"{path} holds no segments")


# Name a tap by its half of the die and its place across the width, as a simple fraction where it is one
def tap_name(tap, die):
    x0, y0, x1, y1 = tap["box"]
    side = "north" if (y0 + y1) / 2 > (die[1] + die[3]) / 2 else "south"
    share = ((x0 + x1) / 2 - die[0]) / (die[2] - die[0])
    for denominator in range(1, 13):
        numerator = round(share * denominator)
        if 0 < numerator < denominator and abs(share - numerator / denominator) < 1e-4:
            return f"{side}, {numerator}/{denominator}"
    return f"{side}, x {(x0 + x1) / 2:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/rxbf_top", help="the top's sign-off run folder")
    parser.add_argument("--def", dest="def_path", help="DEF to match the taps in (default: the run's own input)")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the second column")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--caption", default="Current of each tap", help="title of the reStructuredText table")
    args = parser.parse_args()

    # Read the run
    report = read_json(f"{args.run}/report.json")
    try:
        power_mw = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{args.run}/report.json has no power_mw figure")
    def_path = signed_off_def(report, args.run, args.def_path)
    print(f"tap currents: run {args.run} ({report.get('name', '?')}, verdict {report.get('verdict', '?')}), "
          f"DEF {def_path}", file=sys.stderr)
    die, taps = read_taps(def_path)

    # Match the sign-off's own count of feed shapes, where its note gives one
    notes = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
    for rail in RAILS:
        counted = re.search(rf"\b{rail} over its (\d+) pin shapes", notes)
        if counted is None:
            print(f"tap currents: the ir note gives no count of {rail}'s pin shapes", file=sys.stderr)
        elif int(counted.group(1)) != len(taps[rail]):
            fail(f"the sign-off fed {rail} over {counted.group(1)} pin shapes, the DEF has {len(taps[rail])}")

    # Sum each tap's segments and check the rail's total
    # The VSS solve is run at 0 V, so both rails take the VDD solve's supply.
    supply = read_supply(f"{args.run}/ir/VDD.log")
    if supply <= 0.0:
        fail(f"{args.run}/ir/VDD.log: supply voltage {supply} V")
    totals = {}
    for rail in RAILS:
        print(f"tap currents: reading {args.run}/ir/{rail}.current.csv", file=sys.stderr)
        read_currents(f"{args.run}/ir/{rail}.current.csv", taps[rail])
        for tap in taps[rail]:
            if not tap["nodes"]:
                fail(f"{rail} tap at {tap_name(tap, die)} ({' '.join(f'{v:.2f}' for v in tap['box'])}) "
                     f"matches no node of the solver")
            if tap["amps"] <= 0.0:
                fail(f"{rail} tap at {tap_name(tap, die)} carries no current")
        total = sum(tap["amps"] for tap in taps[rail])
        expected = power_mw / 1e3 / supply
        if abs(total - expected) > SUM_TOLERANCE * expected:
            fail(f"{rail} taps carry {total * 1e3:.3f} mA of the rail's {expected * 1e3:.3f} mA "
                 f"({power_mw:.3f} mW at {supply} V), so the solver fed the rail elsewhere")
        totals[rail] = (total, expected)

    # Print the table, north before south and west to east
    rows = []
    for rail in RAILS:
        order = sorted(taps[rail], key=lambda tap: (-tap["box"][1], tap["box"][0]))
        for tap in order:
            x0, y0, x1, y1 = tap["box"]
            rows.append((rail, tap_name(tap, die), f"{x0:.2f} to {x1:.2f}", f"{y0:.2f} to {y1:.2f}",
                         tap["amps"] * 1e3, tap["amps"] * 1e3 * args.scale, 100.0 * tap["amps"] / totals[rail][0]))
        total = totals[rail][0]
        rows.append((rail, f"all {len(order)}", "", "", total * 1e3, total * 1e3 * args.scale, 100.0))
    if args.rst:
        header = ("Rail", "Tap", "x (um)", "y (um)", "Workload (mA)", f"{args.scale:g} times (mA)", "Share")
        cells = [header] + [(*row[:4], f"{row[4]:.2f}", f"{row[5]:.2f}", f"{row[6]:.1f}%") for row in rows]
        widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
        rule = "   " + "  ".join("=" * width for width in widths)
        print(f".. table:: {args.caption}\n")
        for number, line in enumerate(cells):
            if number < 2:
                print(rule)
            print(("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths))).rstrip())
        print(rule)
    else:
        print(f"{'rail':<5} {'tap':<18} {'x (um)':<20} {'y (um)':<20} {'workload mA':>12} "
              f"{f'{args.scale:g}x mA':>10} {'share':>7}")
        for rail, name, x_span, y_span, amps, scaled, share in rows:
            print(f"{rail:<5} {name:<18} {x_span:<20} {y_span:<20} {amps:12.3f} {scaled:10.3f} {share:6.1f}%")
    for rail, (total, expected) in totals.items():
        print(f"tap currents: {rail} taps carry {total * 1e3:.3f} mA, the run's {power_mw:.3f} mW at {supply} V "
              f"gives {expected * 1e3:.3f} mA", file=sys.stderr)


if __name__ == "__main__":
    main()
