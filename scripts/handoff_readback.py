#!/usr/bin/env python3
"""Hand-off read-back check."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.0005
RESOLUTION = 0.00005
PERIOD_SHARE = 0.02
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class Report:
    def __init__(self, grade):
        self.failed = 0
        self.grade = grade

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {self.grade} MHz  {text}", flush=True)
        self.failed += not ok
        return ok

    def note(self, text):
        print(f"      {text}", flush=True)


def rect_key(rect):
    return tuple(round(value, 3) for value in rect)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def read_lef(path):
    """The first macro of an abstract: size, pins with their ports, and obstructions."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    if not size:
        raise ValueError(f"{path}: {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        ports = []
        for port in re.finditer(r"^\s+PORT\s*\n(.*?)^\s+END\s*$", pin_body, re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if found:
                    ports.append((layer, tuple(float(value) for value in found.groups())))
        pins[pin_name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "ports": ports}
    obstructions = defaultdict(list)
    block = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))),
            "class": klass.group(1) if klass else None, "pins": pins, "obstructions": obstructions}


def read_spacing(path):
    """Least spacing of each routing layer of a technology LEF, from SPACING or the first row of SPACINGTABLE."""
    with open(path) as handle:
        text = handle.read()
    spacing = {}
    for layer, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?\bWIDTH\s+0(?:\.0*)?\s+([\d.]+)", body, re.S)
        if table:
            values.append(float(table.group(1)))
        if values:
            spacing[layer] = min(values)
    if not spacing:
        raise ValueError(f"{path}: no routing layer with a spacing")
    return spacing


def read_def(path):
    """Die and pins of a DEF, each pin shape in microns on the die."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS \d+ ;\s*\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for chunk in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)?\s*"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", chunk)
            if not layer:
                continue
            if not place:
                raise ValueError(f"{path}: pin {name} has a shape but no place")
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            ox, oy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(ox + x for x, _ in corners)
            ys = sorted(oy + y for _, y in corners)
            ports.append((layer.group(1), (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "ports": ports}
    return {"die": die, "pins": pins}


def liberty_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"Liberty: can't read {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ValueError("Liberty: unbalanced braces")
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced braces")
    return root


def read_liberty(path):
    """The first cell of a Liberty file: bit pins with direction and clock flag, buses and supply pins."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise ValueError(f"{path}: no library")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if not cells:
        raise ValueError(f"{path}: no cell")
    cell = cells[0]
    pins, buses, supplies = {}, {}, set()
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1]] = {"direction": group[2].get("direction"), "clock": group[2].get("clock") == "true"}
        elif group[0] == "bus":
            kind = types.get(group[2].get("bus_type"))
            if kind is None:
                raise ValueError(f"{path}: bus {group[1]} has no type")
            buses[group[1]] = (int(kind["bit_width"]), int(kind["bit_from"]), int(kind["bit_to"]))
            for member in group[3]:
                if member[0] == "pin":
                    pins[member[1]] = {"direction": member[2].get("direction", group[2].get("direction")),
                                       "clock": member[2].get("clock") == "true"}
        elif group[0] == "pg_pin":
            supplies.add(group[1])
    return {"library": library[1], "cell": cell[1], "pins": pins, "buses": buses, "supplies": supplies}


def free_path_to_edge(rect, obstructions, width, height, least=2.0):
    """Whether free metal of at least the given width leads from a rectangle to the block's edge."""
    ys = sorted({0.0, height} | {y for box in obstructions for y in (box[1], box[3]) if 0 < y < height})
    bands = []
    for low, high in zip(ys, ys[1:]):
        blocked = sorted((box[0], box[2]) for box in obstructions if box[1] <= low and box[3] >= high)
        free, x = [], 0.0
        for start, end in blocked:
            if start > x:
                free.append((x, start))
            x = max(x, end)
        if x < width:
            free.append((x, width))
        bands.append((low, high, [span for span in free if span[1] - span[0] >= least]))
    start = [(index, span) for index, (low, high, spans) in enumerate(bands) for span in spans
             if low < rect[3] and high > rect[1] and span[0] <= rect[0] + TOLERANCE and span[1] >= rect[2] - TOLERANCE]
    seen, queue = set(start), list(start)
    while queue:
        index, span = queue.pop()
        low, high, _ = bands[index]
        if span[0] <= 0 or span[1] >= width or low <= 0 or high >= height:
            return True
        for other in (index - 1, index + 1):
            if 0 <= other < len(bands):
                for neighbour in bands[other][2]:
                    shared = min(span[1], neighbour[1]) - max(span[0], neighbour[0])
                    if shared >= least and (other, neighbour) not in seen:
                        seen.add((other, neighbour))
                        queue.append((other, neighbour))
    return False


def compare_lef_def(report, lef, design, rails, spacing):
    width, height = lef["size"]
    die = design["die"]
    report.check(abs(width - (die[2] - die[0])) < TOLERANCE and abs(height - (die[3] - die[1])) < TOLERANCE,
                 f"LEF {lef['name']} is {width} x {height} um, "
                 f"the DEF's die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    report.check(lef["class"] == "BLOCK", f"LEF class is {lef['class']}")

    # Signal pins
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = sorted(def_signals - lef_signals), sorted(lef_signals - def_signals)
    report.check(not missing and not extra,
                 f"{len(def_signals)} signal pins in the DEF, {len(lef_signals)} in the LEF "
                 f"({len(missing)} missing, {len(extra)} extra)")
    for name in (missing + extra)[:10]:
        report.note(f"{name} {'missing from the LEF' if name in missing else 'not in the DEF'}")
    wrong_direction, wrong_shape = [], []
    for name in sorted(def_signals & lef_signals):
        if design["pins"][name]["direction"] != lef["pins"][name]["direction"]:
            wrong_direction.append(name)
        if sorted((layer, rect_key(rect)) for layer, rect in design["pins"][name]["ports"]) != \
                sorted((layer, rect_key(rect)) for layer, rect in lef["pins"][name]["ports"]):
            wrong_shape.append(name)
    report.check(not wrong_direction, f"{len(wrong_direction)} signal pins differ in direction")
    for name in wrong_direction[:10]:
        report.note(f"{name}: DEF {design['pins'][name]['direction']}, LEF {lef['pins'][name]['direction']}")
    report.check(not wrong_shape, f"{len(wrong_shape)} signal pins differ in layer or shape")
    for name in wrong_shape[:10]:
        report.note(f"{name}: DEF {design['pins'][name]['ports']}, LEF {lef['pins'][name]['ports']}")
    layers = defaultdict(int)
    for name in lef_signals:
        for layer, _ in lef["pins"][name]["ports"]:
            layers[layer] += 1
    report.note("signal pin shapes by layer: "
                + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Supply taps
    for rail, use in rails.items():
        lef_pin, def_pin = lef["pins"].get(rail), design["pins"].get(rail)
        if not report.check(lef_pin is not None and def_pin is not None,
                            f"{rail} is a pin of both the LEF and the DEF"):
            continue
        lef_taps = sorted((layer, rect_key(rect)) for layer, rect in lef_pin["ports"])
        def_taps = sorted((layer, rect_key(rect)) for layer, rect in def_pin["ports"])
        report.check(lef_pin["use"] == use, f"{rail} is USE {lef_pin['use']} in the LEF (wanted {use})")
        report.check(len(lef_taps) == 6 and all(layer == "TopMetal2" for layer, _ in lef_taps),
                     f"{rail} has {len(lef_taps)} taps in the LEF, on {sorted({layer for layer, _ in lef_taps})}")
        report.check(lef_taps == def_taps, f"{rail} taps in the LEF are the DEF's boxes")
        for (_, lef_rect), (_, def_rect) in zip(lef_taps, def_taps):
            if lef_rect != def_rect:
                report.note(f"{rail} tap at {lef_rect} in the LEF, {def_rect} in the DEF")

    # Access to the pins
    covered, inside = [], []
    for name in sorted(lef_signals):
        for layer, rect in lef["pins"][name]["ports"]:
            if any(overlap(rect, box) for box in lef["obstructions"].get(layer, [])):
                covered.append(f"{name} on {layer}")
            if not (rect[0] <= TOLERANCE or rect[1] <= TOLERANCE or rect[2] >= width - TOLERANCE
                    or rect[3] >= height - TOLERANCE):
                inside.append(name)
    report.check(not covered, f"{len(covered)} signal pin shapes lie under an obstruction of their layer")
    for text in covered[:10]:
        report.note(text)
    report.check(not inside, f"{len(inside)} signal pins do not reach the block's edge")
    blocked = []
    for rail in rails:
        for layer, rect in lef["pins"].get(rail, {"ports": []})["ports"]:
            boxes = lef["obstructions"].get(layer, [])
            if any(overlap(rect, box) for box in boxes) or not free_path_to_edge(rect, boxes, width, height):
                blocked.append(f"{rail} tap at {rect}")
    report.check(not blocked,
                 f"{len(blocked)} taps lie under an obstruction or have no free TopMetal2 path to the edge")
    for text in blocked[:10]:
        report.note(text)

    # Room round each pin: no obstruction of its layer within the layer's spacing
    closed = []
    for name in sorted(lef_signals) + list(rails):
        for layer, rect in lef["pins"].get(name, {"ports": []})["ports"]:
            if layer not in spacing:
                raise ValueError(f"no spacing of {layer} in the technology LEF")
            grow = spacing[layer]
            window = (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
            if any(overlap(window, box) for box in lef["obstructions"].get(layer, [])):
                closed.append(f"{name} at {rect} on {layer}")
    report.check(not closed, f"{len(closed)} pin shapes have an obstruction of their layer within its spacing")
    for text in closed[:10]:
        report.note(text)
    report.note("obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in lef["obstructions"].items()))


def compare_liberty_lef(report, liberty, lef, clock_ports, path):
    report.check(liberty["cell"] == lef["name"], f"{path}: cell {liberty['cell']}, LEF macro {lef['name']}")
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(lef_signals) - set(liberty["pins"]))
    extra = sorted(set(liberty["pins"]) - set(lef_signals))
    report.check(not missing and not extra, f"{path}: {len(liberty['pins'])} pins against the LEF's {len(lef_signals)} "
                 f"({len(missing)} missing, {len(extra)} extra)")
    for name in (missing + extra)[:10]:
        report.note(f"{name} {'missing from the Liberty' if name in missing else 'not in the LEF'}")
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = [name for name in sorted(set(lef_signals) & set(liberty["pins"]))
             if directions.get(lef_signals[name]["direction"]) != liberty["pins"][name]["direction"]]
    report.check(not wrong, f"{path}: {len(wrong)} pins differ in direction from the LEF")
    for name in wrong[:10]:
        report.note(f"{name}: LEF {lef_signals[name]['direction']}, Liberty {liberty['pins'][name]['direction']}")
    bits = defaultdict(list)
    for name in lef_signals:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            bits[found.group(1)].append(int(found.group(2)))
    wrong_buses = []
    for base, members in sorted(bits.items()):
        wanted = (len(members), max(members), min(members))
        if liberty["buses"].get(base) != wanted:
            wrong_buses.append(f"{base}: LEF {wanted}, Liberty {liberty['buses'].get(base)}")
    extra_buses = sorted(set(liberty["buses"]) - set(bits))
    report.check(not wrong_buses and not extra_buses,
                 f"{path}: {len(bits)} buses with the LEF's width and range "
                 f"({len(wrong_buses) + len(extra_buses)} differ)")
    for text in wrong_buses[:10] + extra_buses[:10]:
        report.note(text)
    clocks = sorted(name for name, pin in liberty["pins"].items() if pin["clock"])
    report.check(clocks == sorted(clock_ports), f"{path}: clock pins {', '.join(clocks)} "
                 f"(the SDC's clocks are on {', '.join(sorted(clock_ports))})")
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report.check(liberty["supplies"] == supplies, f"{path}: supply pins {sorted(liberty['supplies'])}, "
                 f"LEF {sorted(supplies)}")


def read_sdc(path):
    """Grade, clock ports and periods, the number of budgets moved by a reference pin, and the bounds between clocks."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    clock_ports, periods, bounds, moved, grades = set(), {}, {}, 0, []
    for line in lines:
        grade = re.match(r"# Speed grade: (both|\d+ MHz)\.", line)
        if grade:
            grades.append(grade.group(1).split()[0])
        ports = set()
        for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
            ports.update(group.split())
        if line.startswith("create_clock"):
            clock_ports |= ports
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            moved += "-reference_pin" in line
        pair = re.search(r"-from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\]", line)
        if pair and line.startswith(("set_max_delay", "set_false_path", "set_multicycle_path", "set_min_delay")):
            bounds.setdefault(pair.groups(), []).append(line.split(" -from")[0])
    return {"path": path, "grades": grades, "clock_ports": clock_ports, "periods": periods, "bounds": bounds,
            "moved": moved}


def read_table(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise ValueError(f"{path}: unexpected header {header}")
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or any(len(row) != len(header) for row in rows):
        raise ValueError(f"{path}: empty or ragged")
    return rows


def read_slacks(path):
    slacks = {}
    for port, direction, _, check, slack in read_table(path, ["port", "direction", "corner", "check", "slack"]):
        slacks[(port, check)] = (direction, None if slack == "-" else float(slack))
    return slacks


def bus_of(name):
    found = re.match(r"^(.*)\[\d+\]$", name)
    return f"{found.group(1)}[*]" if found else name


def worst_text(rows):
    if not rows:
        return "none"
    (port, check), _, _, gap = min(rows, key=lambda row: row[3])
    return f"{gap:+.4f} ns ({port} {check})"


def compare_timing(report, label, flow_path, chip_path, credit_path, limit):
    flow, chip = read_slacks(flow_path), read_slacks(chip_path)
    credit = {(port, check): float(value)
              for port, check, value in read_table(credit_path, ["port", "check", "credit"])}
    keys = sorted(set(flow) | set(chip))
    one_sided = [key for key in keys if (flow.get(key, (0, None))[1] is None) != (chip.get(key, (0, None))[1] is None)]
    report.check(not one_sided, f"{label}: {len(one_sided)} port checks timed in one session and not the other")
    for port, check in one_sided[:10]:
        report.note(f"{port} {check}: flow {flow.get((port, check))}, model {chip.get((port, check))}")
    rows = defaultdict(list)
    for key in keys:
        if key in one_sided or flow.get(key, (0, None))[1] is None:
            continue
        direction, old = flow[key]
        new = chip[key][1]
        rows[direction].append((key, old, new, new - old))

    # Each port against the layout: never better, and within the limit worse
    for direction in ("input", "output"):
        judged = rows[direction]
        better = [row for row in judged if row[3] > RESOLUTION]
        worse = [row for row in judged if row[3] < -limit]
        gaps = [row[3] for row in judged]
        report.check(bool(judged) and not better and not worse,
                     f"{label}: {len(judged)} {direction} port checks, model against layout "
                     f"{min(gaps, default=0.0):+.4f} to {max(gaps, default=0.0):+.4f} ns, "
                     f"{len(better)} better, {len(worse)} over {limit:.4f} ns worse")
        for (port, check), old, new, gap in sorted(better, key=lambda row: -row[3])[:10]:
            report.note(f"better through the model: {port} {check}: layout {old:.4f}, model {new:.4f} ({gap:+.4f})")
        for (port, check), old, new, gap in sorted(worse, key=lambda row: row[3])[:10]:
            report.note(f"worse through the model: {port} {check}: layout {old:.4f}, model {new:.4f} ({gap:+.4f})")
        groups = defaultdict(list)
        for (port, check), old, new, gap in judged:
            groups[(bus_of(port), check)].append(gap)
        widest = sorted(groups.items(), key=lambda item: min(item[1]))[:4]
        for (bus, check), values in widest:
            report.note(f"{bus} {check} ({len(values)}): model {min(values):+.4f} to {max(values):+.4f} ns "
                        f"against the layout")

    # No port may fail through the model
    failing = [row for direction in rows.values() for row in direction if row[2] < 0]
    report.check(not failing, f"{label}: {len(failing)} port checks with negative slack through the model")
    for (port, check), old, new, gap in sorted(failing, key=lambda row: row[2])[:10]:
        report.note(f"{port} {check}: model {new:.4f}, layout {old:.4f}")
    credits = [value for key, value in credit.items() if key in flow]
    report.note(f"reconvergence credit in the layout's output paths, taken into the model: "
                f"up to {max(credits, default=0.0):.4f} ns")


def compare_crossings(report, label, crossing_path, sdc):
    rows = read_table(crossing_path, ["from", "to", "check", "paths", "port_paths", "slack"])
    found = {(launch, capture, check): (int(paths), int(at_ports), None if slack == "-" else float(slack))
             for launch, capture, check, paths, at_ports, slack in rows}
    for (launch, capture), commands in sorted(sdc["bounds"].items()):
        setup = found.get((launch, capture, "setup"))
        hold = found.get((launch, capture, "hold"))
        if not report.check(setup is not None and hold is not None,
                            f"{label}: {launch} to {capture} timed in the layout"):
            continue
        paths, at_ports, slack = setup
        report.check(at_ports == 0 and hold[1] == 0,
                     f"{label}: {launch} to {capture} bounded in the SDC by {', '.join(sorted(set(commands)))}; "
                     f"{paths} paths inside the block, {at_ports + hold[1]} at a port of the view")
        report.check(slack is None or slack >= 0,
                     f"{label}: {launch} to {capture} worst setup slack in the layout "
                     f"{'none' if slack is None else f'{slack:.4f} ns'}, {hold[0]} hold paths")


def read_facts(path):
    facts = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                key, _, value = line.strip().partition(" ")
                facts[key] = value
    return facts


def beside(path, kind):
    """A file that the flow session writes beside its port slacks."""
    folder, name = os.path.split(path)
    if not name.startswith("flow_"):
        raise ValueError(f"{path}: the flow session's slacks are named flow_MODE_CORNER.tsv")
    return os.path.join(folder, kind + name[len("flow"):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="hand-off LEF of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--sdc", action="append", required=True, help="MODE:SDC, the hand-off SDC of each mode")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the spacing of each layer")
    parser.add_argument("--liberty", action="append", default=[], help="hand-off Liberty, one for each mode and corner")
    parser.add_argument("--facts", action="append", default=[], help="what the chip session read")
    parser.add_argument("--log", action="append", default=[], help="log of a chip session, to be free of warnings")
    parser.add_argument("--timing", action="append", default=[],
                        help="MODE:CORNER:FLOW_SLACKS:MODEL_SLACKS, with the flow session's credit and crossing files "
                             "beside FLOW_SLACKS")
    parser.add_argument("--grade", required=True, help="speed grade of the views, in MHz")
    args = parser.parse_args()
    try:
        return read_back(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {args.grade} MHz  {error}")
        return 1


def read_back(args):
    report = Report(args.grade)
    print(f"handoff read-back at {args.grade} MHz")
    if not args.liberty:
        report.check(False, "no Liberty given")

    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    sdcs = {}
    for entry in args.sdc:
        mode, _, path = entry.partition(":")
        sdcs[mode] = read_sdc(path)

    # Check that each SDC serves the grade
    for mode, sdc in sdcs.items():
        report.check(sdc["grades"] in ([args.grade], ["both"]),
                     f"{mode}: {sdc['path']} serves the speed grade {', '.join(sdc['grades']) or 'none named'}")
    clock_ports = set().union(*(sdc["clock_ports"] for sdc in sdcs.values()))
    periods = [period for sdc in sdcs.values() for period in sdc["periods"].values()]
    if not periods:
        raise ValueError("no clock period in the SDC")
    limit = PERIOD_SHARE * min(periods)
    print(f"read {args.lef}: {lef['name']}, {len(lef['pins'])} pins; {args.def_file}: {len(design['pins'])} pins")
    compare_lef_def(report, lef, design, {"VDD": "POWER", "VSS": "GROUND"}, read_spacing(args.tech_lef))
    for path in args.liberty:
        compare_liberty_lef(report, read_liberty(path), lef, clock_ports, path)

    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    for path in args.facts:
        facts = read_facts(path)
        label = f"{facts.get('mode', path)}/{facts.get('corner', path)}"
        size = tuple(float(value) for value in facts.get("macro_size", "0 0").split())
        report.check(size == lef["size"] and facts.get("macro_class") == "BLOCK",
                     f"{label}: the chip read a {facts.get('macro_class')} of {size[0]} x {size[1]} um")
        report.check(int(facts.get("chip_ports", -1)) == signals and int(facts.get("instance_pins", -1)) == signals,
                     f"{label}: the chip has {facts.get('chip_ports')} ports and the block "
                     f"{facts.get('instance_pins')} timed pins, for {signals} signal pins")
        report.check(facts.get("placement_faults") == "0" and facts.get("placed", "").endswith("FIRM"),
                     f"{label}: the block placed at {facts.get('placed')}, check_placement "
                     f"{'clean' if facts.get('placement_faults') == '0' else 'failed'}")
        moved = sdcs[facts["mode"]]["moved"] if facts.get("mode") in sdcs else -1
        report.check(int(facts.get("moved_budgets", -1)) == moved,
                     f"{label}: {facts.get('moved_budgets')} budgets moved onto the chip's ports, of {moved}")
        grades = sdcs[facts["mode"]]["grades"] if facts.get("mode") in sdcs else []
        report.check([facts.get("grade")] == grades,
                     f"{label}: the chip read the SDC of grade {facts.get('grade')}, the given SDC's is "
                     f"{', '.join(grades) or 'none'}")
    for path in args.log:
        with open(path) as handle:
            noise = [line.rstrip() for line in handle if re.search(r"\[(WARNING|ERROR)|^(Error|Warning)", line)]
        report.check(not noise, f"{path}: {len(noise)} warnings or errors while the chip read the views")
        for line in noise[:5]:
            report.note(line[:160])
    for entry in args.timing:
        mode, corner, flow_path, chip_path = entry.split(":")
        label = f"{mode}/{corner}"
        compare_timing(report, label, flow_path, chip_path, beside(flow_path, "credit"), limit)
        compare_crossings(report, label, beside(flow_path, "crossing"), sdcs[mode])
    if not args.timing:
        print("      timing not compared: no sessions given")
    print(f"handoff read-back at {args.grade} MHz: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
