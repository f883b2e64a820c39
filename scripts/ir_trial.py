#!/usr/bin/env python3
"""Copy of a layout's DEF with a grid fix applied, for a drop map before the flow takes it."""

import argparse
import re
import sys

VIA = re.compile(r"^(\s*- (\S+) .*\+ ROWCOL )(\d+) (\d+)(\s*;.*)$")
STRIPE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )(\d+)( \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( .*)$")
COMPONENT = re.compile(r"^(\s*- \S+ \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--via-columns", nargs=2, metavar=("PATTERN", "COLUMNS"), action="append", default=[],
                        help="give the vias whose names match PATTERN this many columns of cuts")
    parser.add_argument("--stripe-width", nargs=3, metavar=("LAYER", "FROM_UM", "TO_UM"), action="append",
                        default=[], help="widen the supply stripes of LAYER from one width to another")
    parser.add_argument("--spread", nargs=5, type=float, metavar=("X0", "X1", "Y0", "Y1", "FACTOR"),
                        help="move the cells inside the box east, spreading them over FACTOR times its width")
    args = parser.parse_args()

    try:
        with open(args.def_file) as text:
            lines = text.readlines()
    except OSError as error:
        print(f"ir_trial: {error}", file=sys.stderr)
        return 1
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        print(f"ir_trial: {args.def_file} has no UNITS", file=sys.stderr)
        return 1

    counts = {"vias": 0, "stripes": 0, "cells": 0}
    section = None
    out = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS"):
            section = words[0]
        elif words and words[0] == "END":
            section = None

        # Add columns of cuts to the named vias
        if section == "VIAS":
            match = VIA.match(line)
            for pattern, columns in args.via_columns:
                if match and re.fullmatch(pattern, match.group(2)):
                    line = f"{match.group(1)}{match.group(3)} {columns}{match.group(5)}\n"
                    counts["vias"] += 1

        # Widen the stripes of a layer
        if section == "SPECIALNETS":
            match = STRIPE.match(line)
            for layer, old, new in args.stripe_width:
                if match and match.group(2) == layer and int(match.group(3)) == round(float(old) * units):
                    line = f"{match.group(1)}{round(float(new) * units)}{match.group(4)}\n"
                    counts["stripes"] += 1

        # Spread the cells of a box
        if section == "COMPONENTS" and args.spread:
            match = COMPONENT.match(line)
            x0, x1, y0, y1, factor = args.spread
            if match:
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                if x0 <= x < x1 and y0 <= y < y1:
                    x = x0 + (x - x0) * factor
                    line = f"{match.group(1)}{round(x * units)} {match.group(3)}{match.group(4)}\n"
                    counts["cells"] += 1
        out.append(line)

    with open(args.out, "w") as text:
        text.writelines(out)
    print(f"ir_trial: {args.out}, {counts['vias']} vias, {counts['stripes']} stripes and {counts['cells']} cells changed")
    if args.via_columns and counts["vias"] == 0 or args.stripe_width and counts["stripes"] == 0 \
            or args.spread and counts["cells"] == 0:
        print("ir_trial: a fix matched nothing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
