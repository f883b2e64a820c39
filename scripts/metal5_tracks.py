#!/usr/bin/env python3
"""Free Metal5 tracks in the partition's logic bands"""

import argparse
import re
import sys


def fail(message):
    print(f"metal5_tracks: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    tracks = re.search(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER Metal5 ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    macros = re.findall(r"^\s*- (\S+) (RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text, re.M)
    for name, found in (("UNITS", units), ("Metal5 TRACKS Y", tracks), ("DIEAREA", die), ("NETS", nets)):
        if not found:
            fail(f"{path}: no {name} section")
    if not macros:
        fail(f"{path}: no SRAM in COMPONENTS")
    return text, int(units.group(1)), tracks, die, nets.group(1), macros


# Collect the Metal5 segments of the signal nets
def metal5_segments(nets):
    segments = []
    for statement in re.finditer(r"(?:ROUTED|NEW) Metal5 ((?:\( [^)]*\) ?|[A-Za-z0-9_]+ ?)+)", nets):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.group(1))
        previous = None
        for x_text, y_text in points:
            if previous is None:
                x, y = int(x_text), int(y_text)
            else:
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None and y == previous[1] and x != previous[0]:
                segments.append((min(x, previous[0]), max(x, previous[0]), y))
            previous = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--west", type=float, default=120.0, help="width of the west strip in um")
    parser.add_argument("--sram-height", type=float, default=118.78)
    args = parser.parse_args()

    text, dbu, tracks, die, nets, macros = read_def(args.def_file)
    first, count, step = (int(value) for value in tracks.groups())
    die_width = int(die.group(3))
    west = int(args.west * dbu)

    # Bands lie between the SRAMs, read from their placements
    srams = sorted((int(y), int(y) + int(args.sram_height * dbu)) for _, _, _, y, _ in macros)
    bands = []
    for (low_y0, low_y1), (high_y0, _) in zip(srams, srams[1:]):
        if high_y0 - low_y1 > 50 * dbu:
            bands.append((low_y1, high_y0))
    if len(bands) != 2:
        fail(f"{args.def_file}: found {len(bands)} logic bands between the SRAMs, not 2")

    segments = metal5_segments(nets)
    if not segments:
        fail(f"{args.def_file}: no Metal5 signal wire")
    used_anywhere = {}
    used_west = set()
    for x0, x1, y in segments:
        used_anywhere[y] = used_anywhere.get(y, 0) + (x1 - x0)
        if x0 < west:
            used_west.add(y)

    print(f"metal5_tracks: {args.def_file}, {len(segments)} Metal5 signal segments")
    print(f"{'band':6} {'y from':>9} {'y to':>9} {'tracks':>7} {'used':>6} {'free':>6} {'free west':>10} {'use of length':>14}")
    for name, (y0, y1) in zip(("B", "A"), bands):
        band_tracks = [first + index * step for index in range(count) if y0 <= first + index * step <= y1]
        used = [y for y in band_tracks if y in used_anywhere]
        west_free = [y for y in band_tracks if y not in used_west]
        length = sum(used_anywhere.get(y, 0) for y in band_tracks)
        print(f"{name:6} {y0 / dbu:9.2f} {y1 / dbu:9.2f} {len(band_tracks):7d} {len(used):6d} "
              f"{len(band_tracks) - len(used):6d} {len(west_free):10d} "
              f"{100.0 * length / (len(band_tracks) * die_width):13.1f}%")


if __name__ == "__main__":
    main()
