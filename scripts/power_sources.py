#!/usr/bin/env python3
"""Feed points of a level's supply nets."""

import argparse
import re
import sys

SHAPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
NETS = ("VDD", "VSS")


class DefError(Exception):
    pass


def read_def(path):
    """Die, supply stripes and placed components of a DEF, in database units."""
    design = {"units": None, "die": None, "stripes": [], "components": {}, "pins": []}
    net = None
    section = None
    pin_net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("SPECIALNETS", "COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = SHAPE.search(line)
                if match and net in NETS and "STRIPE" in line:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["stripes"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    design["components"][words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "PINS":
                if words[0] == "-":
                    pin_net = words[1] if words[1] in NETS else None
                elif pin_net and "FIXED" in words:
                    design["pins"].append(pin_net)
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return design


def straps(design, layer, vertical):
    found = []
    for net, shape_layer, width, x1, y1, x2, y2 in design["stripes"]:
        if shape_layer != layer:
            continue
        if vertical and x1 == x2 and y1 != y2:
            found.append((net, x1, min(y1, y2), max(y1, y2), width))
        elif not vertical and y1 == y2 and x1 != x2:
            found.append((net, y1, min(x1, x2), max(x1, x2), width))
    return found


def partition_points(block, top, instance, pin_layer, top_layer):
    """Crossings of the top's straps with the block's pin straps, in the block's coordinates."""
    if instance not in top["components"]:
        raise DefError(f"the top has no instance {instance}")
    origin_x, origin_y, orient = top["components"][instance]
    if orient != "N":
        raise DefError(f"{instance} is placed {orient}; only unturned blocks are handled")
    scale = block["units"] / top["units"]
    pins = straps(block, pin_layer, vertical=True)
    feeds = straps(top, top_layer, vertical=False)
    if not pins:
        raise DefError(f"the block has no upright {pin_layer} straps")
    if not feeds:
        raise DefError(f"the top has no level {top_layer} straps")
    points = []
    for net, x, y_low, y_high, _ in pins:
        for feed_net, y, x_low, x_high, _ in feeds:
            if feed_net != net:
                continue
            local_y = (y - origin_y) * scale
            top_x = x / scale + origin_x
            if y_low <= local_y <= y_high and x_low <= top_x <= x_high:
                points.append((net, pin_layer, x, round(local_y)))
    return points


def top_points(top, layer):
    """Feed points at 1/6, 1/2 and 5/6 of the die width on the northmost and southmost strap of each net."""
    width = top["die"][2] - top["die"][0]
    points = []
    feeds = straps(top, layer, vertical=False)
    for net in NETS:
        rows = sorted(y for feed_net, y, _, _, _ in feeds if feed_net == net)
        if not rows:
            raise DefError(f"no level {layer} straps on {net}")
        for y in (rows[-1], rows[0]):
            for share in (1 / 6, 1 / 2, 5 / 6):
                points.append((net, layer, round(top["die"][0] + width * share), y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's DEF")
    parser.add_argument("--top", help="the top's DEF, for a block fed where the top's straps cross its pins")
    parser.add_argument("--instance", default="u_part0", help="the block's instance in the top")
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--feed-layer", default="TopMetal2")
    parser.add_argument("--points", help="write the points here as NET LAYER X Y, in um")
    parser.add_argument("--toml", help="write the [power] sources table here")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        if args.top:
            points = partition_points(design, read_def(args.top), args.instance, args.pin_layer, args.feed_layer)
        else:
            points = top_points(design, args.feed_layer)
    except (OSError, DefError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    units = design["units"]
    for net in NETS:
        count = sum(1 for point in points if point[0] == net)
        if count == 0:
            print(f"power_sources: no feed point on {net}", file=sys.stderr)
            return 1
        print(f"power_sources: {net} fed at {count} points on {points[0][1]}")

    # Write the points for the drop maps
    if args.points:
        with open(args.points, "w") as out:
            for net, layer, x, y in points:
                out.write(f"{net} {layer} {x / units:.3f} {y / units:.3f}\n")

    # Write the sign-off table
    if args.toml:
        with open(args.toml, "w") as out:
            out.write("[power]\n")
            for net in NETS:
                entries = [f'["{layer}", {x / units:.3f}, {y / units:.3f}]'
                           for point_net, layer, x, y in points if point_net == net]
                out.write(f"sources.{net} = [\n")
                for start in range(0, len(entries), 3):
                    out.write("    " + ", ".join(entries[start:start + 3]) + ",\n")
                out.write("]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
