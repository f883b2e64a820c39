#!/usr/bin/env python3
"""Spare clusters and overflowed gcells."""

import argparse
import html
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

WIDTH = 640
MARGIN = 12
TITLE = 22
COLOURS = {"die": "#ffffff", "macro": "#c8c8c8", "cluster": "#1f5fbf", "over": "#d00000", "text": "#000000"}


def overflowed(report):
    """Gcells whose usage passes their capacity, from a global router's congestion report."""
    cells = []
    text = open(report).read()
    blocks = text.split("violation type:")[1:]
    for block in blocks:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            raise SystemExit("spare map: unreadable entry in %s" % report)
        if int(usage.group(2)) > int(usage.group(1)):
            cells.append(tuple(float(value) for value in box.groups()))
    return cells


def panel(label, def_path, report, lefs, top):
    """Draw one level as SVG elements placed at the given top, and return them with the panel's height."""
    sizes = floorplan.read_lef_sizes(lefs)
    design = floorplan.Def(def_path)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(def_path).read())
    unit = 1000.0
    die_w, die_h = int(die.group(3)) / unit, int(die.group(4)) / unit
    scale = (WIDTH - 2 * MARGIN) / die_w
    height = die_h * scale
    origin_y = top + TITLE + height

    def rect(x0, y0, x1, y1, fill, stroke="none", minimum=0.0):
        w, h = max((x1 - x0) * scale, minimum), max((y1 - y0) * scale, minimum)
        cx, cy = MARGIN + (x0 + x1) / 2 * scale, origin_y - (y0 + y1) / 2 * scale
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>' % (
            cx - w / 2, cy - h / 2, w, h, fill, stroke)

    shapes = [rect(0, 0, die_w, die_h, COLOURS["die"], "#000000")]
    for component in design.components:
        if component[2] is None:
            continue
        if component[1] in sizes and (component[1].startswith("RM_") or component[1] == "rxbf_partition"):
            box = floorplan.box_of(component, sizes)
            shapes.append(rect(*box, COLOURS["macro"], "#808080"))
    clusters = floorplan.spare_clusters(design, sizes)
    for cluster in clusters.values():
        shapes.append(rect(cluster["x"] - cluster["span"], cluster["y"] - 4, cluster["x"] + cluster["span"],
                           cluster["y"] + 4, COLOURS["cluster"], minimum=3.0))
    cells = overflowed(report)
    for box in cells:
        shapes.append(rect(*box, COLOURS["over"], minimum=5.0))
    caption = "%s: %d spare clusters (blue), %d gcells over capacity (red), SRAMs and partitions grey" % (
        label, len(clusters), len(cells))
    shapes.append('<text x="%d" y="%.1f" font-family="DejaVu Sans" font-size="11" fill="%s">%s</text>' % (
        MARGIN, top + 16, COLOURS["text"], html.escape(caption)))
    print("spare map: %s, %d clusters, %d gcells over" % (label, len(clusters), len(cells)))
    return shapes, TITLE + height + MARGIN


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--panel", nargs=3, action="append", required=True, metavar=("LABEL", "DEF", "REPORT"),
                        help="a level's DEF and the congestion report of its global route")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partition's")
    parser.add_argument("--magick", default=os.environ.get("MAGICK", "magick"))
    parser.add_argument("output", help="PNG to write")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"):
        lefs.append(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef"))
    lefs += args.lef
    for path in lefs + [p for entry in args.panel for p in entry[1:]]:
        if not os.path.exists(path):
            raise SystemExit("spare map: %s is missing" % path)

    # Draw the panels one below the other
    shapes = []
    top = MARGIN
    for label, def_path, report in args.panel:
        drawn, height = panel(label, def_path, report, lefs, top)
        shapes += drawn
        top += height
    svg = '<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n<rect width="100%%" height="100%%" ' \
          'fill="#f4f4f4"/>\n%s\n</svg>\n' % (WIDTH, top, "\n".join(shapes))

    # Render it to a small PNG
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "map.svg")
        with open(source, "w") as handle:
            handle.write(svg)
        subprocess.run([args.magick, source, "-colors", "32", "PNG8:" + args.output], check=True)
    print("spare map: wrote %s" % args.output)


if __name__ == "__main__":
    main()
