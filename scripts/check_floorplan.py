#!/usr/bin/env python3
"""Floorplan check for the partition and top layouts."""

import argparse
import math
import os
import re
import sys

from pending_list import read_pending

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = set()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if re.match(r"\s*set\s+\S+\s+\{\s*$", line):
                for more in lines:
                    line = line.rstrip("\n") + " " + more.strip()
                    if more.strip().endswith("}"):
                        break
            match = re.match(r"\s*set\s+(\S+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            try:
                value = float(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        area = [float(v) / self.units for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
        self.die = (min(area[0::2]), min(area[1::2]), max(area[0::2]), max(area[1::2]))
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x0, y0 = float(x) / self.units, float(y) / self.units
            self.rows.append((x0, y0, x0 + int(count) * float(step) / self.units))
        self.components = []
        self.unplaced = 0
        for line in re.findall(r"^\s*- (\S+ \S+ .*?);", self.section(text, "COMPONENTS"), re.M | re.S):
            name, master = line.split()[:2]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                self.components.append((name.replace("\\", ""), master, float(place.group(1)) / self.units,
                                        float(place.group(2)) / self.units, place.group(3)))
            else:
                self.components.append((name.replace("\\", ""), master, None, None, None))
                self.unplaced += 1
        self.pins = {}
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0].replace("\\", "")
            use = re.search(r"\+ USE (\S+)", block)
            shapes = []
            for port in re.split(r"\+ PORT", block):
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
                if not place:
                    continue
                px, py = float(place.group(1)) / self.units, float(place.group(2)) / self.units
                for layer, x0, y0, x1, y1 in layers:
                    shapes.append((layer, px + float(x0) / self.units, py + float(y0) / self.units,
                                   px + float(x1) / self.units, py + float(y1) / self.units))
            self.pins[name] = (use.group(1) if use else "SIGNAL", shapes)
        self.special = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                self.section(text, "SPECIALNETS")):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / self.units / 2
            xs = sorted([float(x0) / self.units, float(x1) / self.units])
            ys = sorted([float(y0) / self.units, float(y1) / self.units])
            if xs[0] == xs[1]:
                self.special.append((layer, xs[0] - half, ys[0], xs[1] + half, ys[1]))
            else:
                self.special.append((layer, xs[0], ys[0] - half, xs[1], ys[1] + half))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def width(self):
        return self.die[2] - self.die[0]

    def height(self):
        return self.die[3] - self.die[1]


class Checker:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def item(self, name, passed, figure, pending_key=None):
        """A failed item counts unless the pending list names it; it is still printed as FAIL."""
        listed = not passed and pending_key in self.pending
        print("%s  %-52s %s%s" % ("PASS" if passed else "FAIL", name, figure,
                                  ", pending as %s" % pending_key if listed else ""))
        sys.stdout.flush()
        if not passed and not listed:
            self.failed += 1


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(design, shapes, tolerance=1.0):
    sides = set()
    for layer, x0, y0, x1, y1 in shapes:
        if x0 <= design.die[0] + tolerance:
            sides.add("west")
        elif x1 >= design.die[2] - tolerance:
            sides.add("east")
        elif y1 >= design.die[3] - tolerance:
            sides.add("north")
        elif y0 <= design.die[1] + tolerance:
            sides.add("south")
        else:
            sides.add("inside")
    return sides


def pin_y(shapes):
    return round(sum((s[2] + s[4]) / 2 for s in shapes) / len(shapes), 3)


def cell_areas(design, sizes):
    cells = macros = 0.0
    for component in design.components:
        width, height = sizes[component[1]]
        if component[1] in MACROS or component[1] == "rxbf_partition":
            macros += width * height
        elif not component[1].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
    return cells, macros


def halo_of(component, sizes, side, pins):
    box = box_of(component, sizes)
    below, above = (pins, side) if component[4] in ("N", "FN") else (side, pins)
    return (box[0] - side, box[1] - below, box[2] + side, box[3] + above)


def check_keepouts(check, level, design, sizes, settings, macro_names):
    side = settings["sram_halo_side"]
    pins = settings["sram_halo_pins"]
    row_height = settings["row_height"]
    macros = [c for c in design.components if c[1] in macro_names and c[2] is not None]
    halos = [halo_of(c, sizes, side, pins) for c in macros]
    rows_inside = sum(1 for x0, y, x1 in design.rows for halo in halos
                      if overlaps((x0, y, x1, y + row_height), halo))
    cells_inside = 0
    for component in design.components:
        if component[2] is None or component[1] in MACROS or component[1] not in sizes \
                or component[1] == "rxbf_partition":
            continue
        box = box_of(component, sizes)
        if any(overlaps(box, halo) for halo in halos):
            cells_inside += 1
    check.item("%s keep-outs around %d SRAMs" % (level, len(macros)),
               len(macros) > 0 and rows_inside == 0 and cells_inside == 0,
               "%d rows, %d cells inside (%.2f um, %.2f um on the pin side)" % (rows_inside, cells_inside, side, pins))


def check_partition(check, design, sizes, settings):
    cells, macros = cell_areas(design, sizes)
    area = design.width() * design.height()
    utilization = (cells + macros) / area
    target = settings["util_partition"]
    started = design.unplaced > len(design.components) / 2
    if started:
        check.item("partition starting utilization", abs(utilization - target) <= 0.01,
                   "%.1f%% (target %.0f%%)" % (100 * utilization, 100 * target))
    else:
        check.item("partition placed utilization", target - 0.01 <= utilization <= settings["util_placed_max"],
                   "%.1f%% (start %.0f%%, at most %.0f%%)" % (100 * utilization, 100 * target,
                                                              100 * settings["util_placed_max"]))

    # SRAM stack, north to south: pins south, north, south, north
    fifos = sorted((c for c in design.components if c[1] == settings["fifo_master"]), key=lambda c: -c[3])
    orients = [c[4] for c in fifos]
    check.item("partition FIFO stack orientation", orients == ["N", "FS", "N", "FS"],
               "north to south %s" % " ".join(orients) if orients else "no FIFOs")
    stack_x = {c[2] for c in fifos}
    check.item("partition FIFOs on the west side", len(stack_x) == 1 and min(stack_x) < 0.05 * design.width(),
               "x %s" % sorted(stack_x))
    check_keepouts(check, "partition", design, sizes, settings, {settings["fifo_master"]})

    # Pin sides and heights
    expected = {"chan_in_": "west", "sum_in_": "west", "chan_out_": "east", "sum_out_": "east"}
    wrong = []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        side = next((s for p, s in expected.items() if name.startswith(p)), "north")
        if pin_side(design, shapes) != {side}:
            wrong.append(name)
    check.item("partition pin sides", not wrong, "%d misplaced%s" % (len(wrong), (": " + " ".join(wrong[:5])) if wrong else ""))
    unmatched = []
    pairs = 0
    for name, (use, shapes) in design.pins.items():
        for west, east in (("chan_in_", "chan_out_"), ("sum_in_", "sum_out_")):
            twin = name.replace(west, east, 1)
            if name.startswith(west) and twin in design.pins:
                pairs += 1
                if pin_y(shapes) != pin_y(design.pins[twin][1]):
                    unmatched.append(name)
    check.item("partition west and east pins at equal heights", pairs > 0 and not unmatched,
               "%d pairs, %d apart" % (pairs, len(unmatched)))
    fifo_boxes = [box_of(c, sizes) for c in fifos]
    over = [n for n, (u, s) in design.pins.items()
            if re.match(r"(chan|sum)_(in|out)_", n) and any(b[1] <= pin_y(s) <= b[3] for b in fifo_boxes)]
    check.item("partition bus pins beside the logic bands", not over, "%d beside an SRAM" % len(over))
    stack_east = max((b[2] for b in fifo_boxes), default=0.0)
    west_north = [n for n, (u, s) in design.pins.items()
                  if pin_side(design, s) == {"north"} and min(x[1] for x in s) < stack_east]
    check.item("partition north pins east of the SRAM stack", not west_north,
               "%d west of x %.2f" % (len(west_north), stack_east))

    # Supply pins and routing layers
    supply_layers = {s[0] for n, (u, s) in design.pins.items() if u in ("POWER", "GROUND") for s in s}
    signal_layers = {s[0] for n, (u, s) in design.pins.items() if u not in ("POWER", "GROUND") for s in s}
    allowed = layer_range(settings["partition_signal_layers"])
    check.item("partition routing layers", settings["partition_signal_layers"] == "Metal2-Metal5"
               and signal_layers <= set(allowed),
               "%s, pins on %s" % (settings["partition_signal_layers"], " ".join(sorted(signal_layers))))
    check.item("partition supply pins on TopMetal1", supply_layers == {"TopMetal1"},
               " ".join(sorted(supply_layers)) or "none")

    # Reserved TopMetal1 tracks for the top's straps
    straps = [s for s in design.special if s[0] == "TopMetal1" and s[4] - s[2] > 0.5 * design.height()]
    vdd = sorted((s[1] + s[3]) / 2 for s in straps
                 if any(abs((s[1] + s[3]) / 2 - (x[1] + x[3]) / 2) < 0.01
                        for x in design.pins.get("VDD", ("", []))[1]))
    if len(vdd) < 2:
        check.item("partition reserved TopMetal1 tracks", False, "fewer than two VDD straps")
        return
    pitch = min(b - a for a, b in zip(vdd, vdd[1:]))
    width = settings["reserved_track_width"]
    shares = []
    clashes = 0
    for quarter in (0.25, 0.75):
        windows = [c + quarter * pitch for c in [vdd[0] - pitch] + vdd]
        windows = [c for c in windows if c - width / 2 >= design.die[0] and c + width / 2 <= design.die[2]]
        clashes += sum(1 for c in windows for s in design.special
                       if s[0] == "TopMetal1" and s[1] < c + width / 2 and s[3] > c - width / 2)
        shares.append(len(windows) * width / design.width())
    least = settings["reserved_track_min_share"]
    check.item("partition reserved TopMetal1 tracks", min(shares) >= least and clashes == 0,
               "VDD %.1f%%, VSS %.1f%% of the width (at least %.0f%%), %d shapes inside, pitch %.2f um"
               % (100 * shares[0], 100 * shares[1], 100 * least, clashes, pitch))


def layer_range(text):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low, high = text.split("-")
    return order[order.index(low):order.index(high) + 1]


def check_top(check, design, sizes, settings, partition):
    parts = sorted((c for c in design.components if c[1] == "rxbf_partition"), key=lambda c: c[2])
    width, height = design.width(), design.height()
    aspect = width / height
    check.item("die aspect 3:1", abs(aspect / settings["die_aspect"] - 1) <= 0.01,
               "%.2f x %.2f um, %.3f" % (width, height, aspect))
    check.item("die area", width * height <= settings["die_area_max"],
               "%.3f mm2 (at most %.1f)" % (width * height / 1e6, settings["die_area_max"] / 1e6))
    if len(parts) != 4:
        check.item("four partitions", False, "%d found" % len(parts))
        return
    boxes = [box_of(c, sizes) for c in parts]
    part_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    cells, macros = cell_areas(design, sizes)
    own = width * height - part_area
    utilization = (cells + macros - part_area) / own
    target = settings["util_top"]
    started = design.unplaced > len(design.components) / 2
    limit = (target + 0.01) if started else settings["util_placed_max"]
    check.item("top utilization over its own area", target - 0.01 <= utilization <= limit,
               "%.1f%% of %.3f mm2 (target %.0f%%, at most %.0f%%)" % (100 * utilization, own / 1e6, 100 * target,
                                                                     100 * limit), "top_utilization")
    orients = {c[4] for c in parts}
    check.item("partitions unturned", orients == {"N"}, " ".join(c[4] for c in parts))
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
    check.item("channels between partitions", all(0 < c <= settings["channel_width_max"] for c in channels),
               " ".join("%.2f" % c for c in channels) + " um (at most %.0f)" % settings["channel_width_max"])
    check.item("partitions in one row", len({b[1] for b in boxes}) == 1, "y %s" % sorted({b[1] for b in boxes}))

    # Table SRAMs over each partition's SRAM stack, pins north
    tables = [c for c in design.components if c[1] in (settings["apod_master"], settings["delay_master"])]
    order = []
    misplaced = []
    fifo_width = sizes[settings["fifo_master"]][0]
    for box in boxes:
        over = [c for c in tables if box[0] <= c[2] < box[2]]
        order.append(over[0][1] if len(over) == 1 else "?")
        for c in over:
            b = box_of(c, sizes)
            if c[4] != "FS" or b[0] < box[0] or b[2] > box[0] + settings["partition_core_x"] + fifo_width + 0.01 \
                    or b[1] < box[3]:
                misplaced.append(c[0])
    plan = [settings["apod_master"], settings["delay_master"], settings["delay_master"], settings["apod_master"]]
    check.item("table SRAMs over the partitions' stacks, pins north", order == plan and not misplaced,
               "west to east %s%s" % (" ".join(o.split("_")[3] if o != "?" else o for o in order),
                                      (", misplaced " + " ".join(misplaced)) if misplaced else ""))
    check_keepouts(check, "top", design, sizes, settings, {settings["apod_master"], settings["delay_master"]})
    rows_over = sum(1 for x0, y, x1 in design.rows for b in boxes if overlaps((x0, y, x1, y + settings["row_height"]), b))
    check.item("top rows clear of the partitions", rows_over == 0, "%d rows over them" % rows_over)

    # Top TopMetal1 straps across the partitions, clear of their own straps
    if partition is not None:
        own = [s for n, (u, shapes) in partition.pins.items() if u in ("POWER", "GROUND")
               for s in shapes if s[0] == "TopMetal1"]
        spacing = 1.64
        crossing = clashes = 0
        for strap in design.special:
            if strap[0] != "TopMetal1" or strap[4] - strap[2] < 0.5 * height:
                continue
            for box in boxes:
                if not (box[0] < strap[1] and strap[3] < box[2]):
                    continue
                crossing += 1
                for shape in own:
                    if strap[1] < box[0] + shape[3] + spacing and strap[3] > box[0] + shape[1] - spacing:
                        clashes += 1
        check.item("top TopMetal1 straps in the reserved tracks", crossing >= 8 and clashes == 0,
                   "%d straps across the partitions, %d too near their straps" % (crossing, clashes))

    # Pins, layers and supply taps
    wrong = []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        side = "west" if name.startswith("adc_") else "east" if name.startswith("beam_") else "north"
        if pin_side(design, shapes) != {side}:
            wrong.append(name)
    check.item("top pin sides", not wrong, "%d misplaced%s" % (len(wrong), (": " + " ".join(wrong[:5])) if wrong else ""))
    clk = design.pins.get("clk", ("", []))[1]
    clk_x = sum((s[1] + s[3]) / 2 for s in clk) / len(clk) if clk else -1
    check.item("clk in the middle of the north edge", clk and abs(clk_x - width / 2) <= 0.01 * width,
               "x %.2f of %.2f" % (clk_x, width))
    signal_layers = {s[0] for n, (u, s) in design.pins.items() if u not in ("POWER", "GROUND") for s in s}
    check.item("top routing layers", settings["top_signal_layers"] == "Metal2-TopMetal1"
               and signal_layers <= set(layer_range(settings["top_signal_layers"])),
               "%s, pins on %s" % (settings["top_signal_layers"], " ".join(sorted(signal_layers))))
    for net in ("VDD", "VSS"):
        shapes = design.pins.get(net, ("", []))[1]
        taps = sorted(((s[1] + s[3]) / 2 / width, "north" if (s[2] + s[4]) / 2 > height / 2 else "south")
                      for s in shapes if s[0] == "TopMetal2")
        good = len(taps) == 6 and all(
            sum(1 for x, edge in taps if edge == e and abs(x - share) < 0.005) == 1
            for e in ("north", "south") for share in (1 / 6, 1 / 2, 5 / 6))
        check.item("%s taps on TopMetal2" % net, good, "%d at %s" % (len(taps), " ".join(
            "%s %.3f" % (edge[0], x) for x, edge in taps)))



# Kinds of spare gate that every cluster holds, each matched by the cell's master
SPARE_KINDS = [
    ("NAND2", ("sg13g2_nand2_",)),
    ("NOR2", ("sg13g2_nor2_",)),
    ("inverter", ("sg13g2_inv_",)),
    ("buffer", ("sg13g2_buf_",)),
    ("MUX2", ("sg13g2_mux2_",)),
    ("XOR2 or XNOR2", ("sg13g2_xor2_", "sg13g2_xnor2_")),
    ("AOI or OAI", ("sg13g2_a21oi_", "sg13g2_o21ai_", "sg13g2_a22oi_")),
]
SPARE_FLOPS = ("sg13g2_sdfrbp", "sg13g2_dfrbp")
SPARE_CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
SPARE_GATES_MIN = 10
SPARE_FLOPS_MIN = 2


def spare_clusters(design, sizes):
    """Group the spare cells by cluster, with each cluster's centre and span."""
    members = {}
    for component in design.components:
        match = re.match(r"(spare_\d+)_", component[0])
        if match and component[2] is not None and not component[1].startswith("sg13g2_tie"):
            members.setdefault(match.group(1), []).append(component)
    clusters = {}
    for name, cells in members.items():
        centres = []
        for cell in cells:
            box = box_of(cell, sizes)
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        span = max(math.hypot(cx - x, cy - y) for cx, cy in centres)
        flops = sum(1 for cell in cells if cell[1].startswith(SPARE_FLOPS))
        clock_gates = sum(1 for cell in cells if cell[1].startswith(SPARE_CLOCK_GATES))
        missing = [kind for kind, prefixes in SPARE_KINDS + [("clock gate", SPARE_CLOCK_GATES)]
                   if not any(cell[1].startswith(prefixes) for cell in cells)]
        clusters[name] = {"x": x, "y": y, "span": span, "flops": flops, "clock_gates": clock_gates,
                          "gates": len(cells) - flops - clock_gates, "missing": missing}
    return clusters


def check_spares(check, level, design, sizes, settings):
    """Every placed cell lies within reach of a complete spare cluster."""
    reach = settings["spare_reach"]
    span_max = settings["spare_span_max"]
    clusters = spare_clusters(design, sizes)
    check.item("%s spare clusters" % level, len(clusters) > 0, "%d found" % len(clusters))
    if not clusters:
        return
    complete = {name: c for name, c in clusters.items()
                if not c["missing"] and c["flops"] >= SPARE_FLOPS_MIN and c["gates"] >= SPARE_GATES_MIN
                and c["span"] <= span_max}
    short = sorted(set(clusters) - set(complete), key=lambda n: int(n.split("_")[1]))
    detail = "; ".join("%s: %d flops, %d gates, span %.0f um%s" % (
        name, clusters[name]["flops"], clusters[name]["gates"], clusters[name]["span"],
        ", no " + ", ".join(clusters[name]["missing"]) if clusters[name]["missing"] else "") for name in short[:4])
    check.item("%s spare clusters complete" % level, not short,
               "%d of %d hold %d flops, a clock gate, %d gates, one of each kind, within %.0f um%s" % (
                   len(complete), len(clusters), SPARE_FLOPS_MIN, SPARE_GATES_MIN, span_max,
                   " (" + detail + ")" if detail else ""))
    centres = [(c["x"], c["y"]) for c in complete.values()]
    worst = 0.0
    worst_cell = None
    outside = 0
    counted = 0
    for component in design.components:
        name, master, x, y, orient = component
        if x is None or master in MACROS or master == "rxbf_partition" or \
                master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = box_of(component, sizes)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(cx - sx, cy - sy) for sx, sy in centres), default=float("inf"))
        counted += 1
        if nearest > worst:
            worst, worst_cell = nearest, name
        if nearest > reach:
            outside += 1
    check.item("%s cells within %.0f um of a spare cluster" % (level, reach), outside == 0,
               "%d of %d cells outside, farthest %.1f um (%s)" % (outside, counted, worst, worst_cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = os.path.join(ROOT, "build", "layout")
    parser.add_argument("--partition", help="partition DEF", default=None)
    parser.add_argument("--top", help="top DEF", default=None)
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--spares", action="append", default=None,
                        help="final DEF whose spare clusters are checked (default: both levels' final DEFs)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"),
                        help="pending list, whose rows keep a failed item from counting")
    args = parser.parse_args()
    default_layout = not args.partition and not args.top and args.spares is None
    if default_layout:
        args.partition = os.path.join(layout, "rxbf_partition", "place.def")
        args.top = os.path.join(layout, "rxbf_top", "place.def")

    settings = read_settings(args.settings)
    settings.setdefault("util_placed_max", 0.70)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    for master in {settings["fifo_master"], settings["apod_master"], settings["delay_master"]}:
        MACROS.add(master)
        lefs.append(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef"))
    sizes = read_lef_sizes(lefs + args.lef)

    check = Checker(read_pending(args.pending))
    partition = None
    if args.partition:
        print("partition: %s" % args.partition)
        if not os.path.exists(args.partition):
            check.item("partition layout", False, "missing")
        else:
            partition = Def(args.partition)
            check_partition(check, partition, sizes, settings)
    if args.top:
        print("top: %s" % args.top)
        if not os.path.exists(args.top):
            check.item("top layout", False, "missing")
        else:
            if partition is None:
                part_def = os.path.join(os.path.dirname(os.path.dirname(args.top)), "rxbf_partition", "place.def")
                if os.path.exists(part_def):
                    partition = Def(part_def)
            if partition is not None:
                sizes["rxbf_partition"] = (partition.width(), partition.height())
            if "rxbf_partition" not in sizes:
                check.item("partition size", False, "no partition DEF or LEF")
            else:
                check_top(check, Def(args.top), sizes, settings, partition)
    if args.spares is None:
        args.spares = [] if (args.partition or args.top) and not default_layout else \
            [os.path.join(layout, level, "final.def") for level in ("rxbf_partition", "rxbf_top")]
    for path in args.spares:
        print("spares: %s" % path)
        if not os.path.exists(path):
            check.item("spares layout", False, "%s missing" % path)
            continue
        design = Def(path)
        level = re.search(r"^DESIGN (\S+) ;", open(path).read(), re.M).group(1)
        if level == "rxbf_top" and "rxbf_partition" not in sizes:
            part_def = os.path.join(os.path.dirname(os.path.dirname(path)), "rxbf_partition", "final.def")
            if os.path.exists(part_def):
                part = Def(part_def)
                sizes["rxbf_partition"] = (part.width(), part.height())
        check_spares(check, level, design, sizes, settings)
    print("%d failed" % check.failed)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
