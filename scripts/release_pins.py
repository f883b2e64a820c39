#!/usr/bin/env python3
"""Write the signal pins of a released final DEF as place_pin commands."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S)


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or not units:
        raise ValueError("%s: no PINS section or UNITS" % path)
    scale = float(units.group(1))
    pins = []
    for entry in re.split(r"\n(?=\s*- )", match.group(1).strip()):
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = re.match(r"\s*- (\S+) ", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or len(layers) != 1 or not place:
            raise ValueError("%s: unreadable pin entry: %s" % (path, entry.strip()[:80]))
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = place.groups()
        if orient not in ("N", "S", "FN", "FS"):
            raise ValueError("%s: pin %s turned %s" % (path, name.group(1), orient))
        width = (int(x1) - int(x0)) / scale
        height = (int(y1) - int(y0)) / scale
        centre_x = (int(x) + (int(x0) + int(x1)) / 2.0) / scale
        centre_y = (int(y) + (int(y0) + int(y1)) / 2.0 * (1 if orient in ("N", "FN") else -1)) / scale
        pins.append((name.group(1), layer, centre_x, centre_y, width, height))
    if not pins:
        raise ValueError("%s: no signal pins" % path)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print("release_pins: %s" % error, file=sys.stderr)
        return 1
    print("# Signal pins of release %s, written by scripts/release_pins.py from its final DEF" % args.release)
    for name, layer, x, y, width, height in pins:
        print("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" % (
            name, layer, x, y, width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
