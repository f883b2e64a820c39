#!/usr/bin/env python3
"""Write a layout DEF with the spare cluster taken out that leaves the most cells out of reach, or with only its
clock gate taken out (--clock-gate)."""

import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--clock-gate"]
    clock_gate = "--clock-gate" in sys.argv[1:]
    source, target, reach = arguments[0], arguments[1], float(arguments[2])
    lefs = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                         "sg13g2_stdcell.lef")] + arguments[3:]
    sizes = floorplan.read_lef_sizes(lefs)
    design = floorplan.Def(source)
    clusters = floorplan.spare_clusters(design, sizes)
    if len(clusters) < 2:
        sys.exit("drop cluster: %d spare clusters in %s, too few to drop one" % (len(clusters), source))

    # Count the cells that only one cluster reaches
    only = dict.fromkeys(clusters, 0)
    for component in design.components:
        name, master, x, y, orient = component
        if x is None or master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")) or \
                master.startswith("RM_") or master == "rxbf_partition":
            continue
        box = floorplan.box_of(component, sizes)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near = [n for n, c in clusters.items() if math.hypot(cx - c["x"], cy - c["y"]) <= reach]
        if len(near) == 1:
            only[near[0]] += 1
    dropped = max(only, key=only.get)
    if only[dropped] == 0:
        sys.exit("drop cluster: every cell is in reach of two clusters, no single one can be dropped to fail")

    # Write the DEF without it
    pattern = re.compile(r"^\s*- %s_\S+ " % re.escape(dropped))
    if clock_gate:
        pattern = re.compile(r"^\s*- %s_\S+ sg13g2_slgcp_" % re.escape(dropped))
    removed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if pattern.match(line):
                removed += 1
                continue
            out.write(line)
    if clock_gate:
        print("drop cluster: the clock gate of %s taken out (%d cells)" % (dropped, removed))
    else:
        print("drop cluster: %s taken out (%d cells), %d cells reached by no other" % (dropped, removed,
                                                                                      only[dropped]))
    if not removed:
        sys.exit("drop cluster: nothing of %s found to take out" % dropped)


if __name__ == "__main__":
    main()
