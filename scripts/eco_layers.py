#!/usr/bin/env python3
"""Compare a metal-only ECO's layout with its base: cells, connections and the layers whose wiring changed."""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("eco layers: no %s section" % name)
    return match.group(1)


def via_layers(lef_text, def_text):
    """Map each via name to the cut layer it holds."""
    cuts = {name for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", lef_text, re.S | re.M)
            if re.search(r"TYPE\s+CUT", body)}
    if not cuts:
        raise SystemExit("eco layers: no cut layer in the technology LEF")
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", lef_text, re.S | re.M | re.I):
        layers = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer in cuts]
        if layers:
            vias[name] = layers[0]
    for block in re.split(r"\n\s*- ", section(def_text, "VIAS") if re.search(r"^VIAS \d+", def_text, re.M) else ""):
        name = block.split()[0] if block.split() else None
        if not name:
            continue
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", block) or []
        found = [layer for group in layers for layer in group if layer in cuts]
        found += [layer for layer in re.findall(r"\+ RECT (\S+)", block) if layer in cuts]
        if found:
            vias[name] = found[0]
    return vias


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for line in re.findall(r"^\s*- (\S+ \S+ .*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master = line.split()[:2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        cells[name] = (master, place.groups() if place else None)
    nets = {}
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        head = block.split("+")[0]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        routing = block[len(head):]
        nets[name] = (pins, routing)
    return text, cells, nets


def route_shapes(routing, vias):
    """Split a net's routing into (layer, statement) pairs, vias under their cut layer."""
    shapes = set()
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", routing):
        tokens = statement.split()
        if not tokens or tokens[0].startswith("+"):
            continue
        layer = tokens[0]
        text = " ".join(tokens)
        shapes.add((layer, text))
        for token in tokens[1:]:
            if token in vias:
                shapes.add((vias[token], text))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lef", default=TECH_LEF)
    args = parser.parse_args()
    for path in (args.base, args.changed, args.lef):
        if not os.path.exists(path):
            raise SystemExit("eco layers: %s is missing" % path)
    with open(args.lef) as handle:
        lef_text = handle.read()
    base_text, base_cells, base_nets = read_def(args.base)
    text, cells, nets = read_def(args.changed)
    vias = via_layers(lef_text, base_text)
    vias.update(via_layers(lef_text, text))

    # Compare the cells
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    changed = sorted(name for name in set(cells) & set(base_cells) if cells[name] != base_cells[name])
    print("eco layers: %d cells, %d added, %d removed, %d changed in master or place" % (
        len(cells), len(added), len(removed), len(changed)))
    for name in (added + removed + changed)[:10]:
        print("  cell %s: %s -> %s" % (name, base_cells.get(name), cells.get(name)))

    # Compare the connections and the wiring
    rewired = sorted(name for name in nets if name not in base_nets or nets[name][0] != base_nets[name][0])
    gone = sorted(set(base_nets) - set(nets))
    rerouted = []
    layers = {}
    for name in sorted(set(nets) | set(base_nets)):
        old = route_shapes(base_nets[name][1], vias) if name in base_nets else set()
        new = route_shapes(nets[name][1], vias) if name in nets else set()
        if old != new:
            rerouted.append(name)
            for layer, _ in old ^ new:
                layers[layer] = layers.get(layer, 0) + 1
    pins_before = {}
    pins_after = {}
    for table, source in ((pins_before, base_nets), (pins_after, nets)):
        for name, (pins, _) in source.items():
            for inst, pin in pins:
                table.setdefault(inst, set()).add((pin, name))
    spares = sorted(inst for inst in pins_after if inst.startswith("spare_") and not
                    re.match(r"spare_\d+_tie", inst) and pins_after[inst] != pins_before.get(inst))
    others = sorted(inst for inst in set(pins_after) | set(pins_before) if not inst.startswith("spare_") and
                    inst != "PIN" and pins_after.get(inst) != pins_before.get(inst))
    print("eco layers: %d nets with new connections, %d taken out, %d rerouted" % (len(rewired), len(gone),
                                                                                  len(rerouted)))
    print("eco layers: %d spares rewired: %s" % (len(spares), ", ".join(spares) if spares else "none"))
    print("eco layers: %d other cells with a pin moved: %s" % (len(others), ", ".join(others) if others else "none"))
    print("eco layers: layers changed: %s" % ", ".join("%s (%d shapes)" % (layer, count)
                                                      for layer, count in sorted(layers.items())))
    if added or removed or changed:
        print("eco layers: FAIL, the change is not in metal alone")
        return 1
    print("eco layers: PASS, every cell as in the base layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
