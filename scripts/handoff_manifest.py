#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import sys

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
CAPACITANCE = {"slow": "1.12 (max RC)", "typ": "1.0", "fast": "0.88 (min RC)"}
MODES = {"func": "functional", "shift": "scan shift"}


def expected_files(level):
    """Each hand-off file of a level with what made it."""
    short = level.split("_")[-1]
    files = [
        (f"{level}.gds", "merged GDS with the kit's cells and SRAMs"
         + (" and the partitions" if short == "top" else "")
         + f", copied from build/layout/{level}/final.gds (flow/common/merge_gds.py)"),
        (f"{level}.lef", f"abstract, copied from build/layout/{level}/{level}.lef (flow/{short}/abstract.tcl)"),
    ]
    if short == "top":
        for mode, mode_name in MODES.items():
            for corner, name in CORNERS.items():
                for side, times in (("max", "late"), ("min", "early")):
                    files.append((f"{level}_{mode}_{corner}_{side}.lib",
                                  f"timing view at {name}, {mode_name} mode, {times} times (read_liberty -{side}), "
                                  f"copied from build/layout/{level}/{level}_{mode}_{corner}_{side}.lib "
                                  f"(flow/top/abstract.tcl with MODE={mode} CORNER={corner}, "
                                  f"scripts/handoff_liberty.py)"))
    else:
        for corner, name in CORNERS.items():
            files.append((f"{level}_{corner}.lib",
                          f"timing view at {name}, functional mode, copied from build/layout/{level}/{level}_{corner}.lib "
                          f"(flow/{short}/abstract.tcl with CORNER={corner})"))
    files.append((f"{level}.v", "netlist for simulation and equivalence, fill and antenna diodes left out "
                  "(scripts/handoff_netlist.tcl)"))
    files.append((f"{level}_lvs.v", "netlist for LVS, every cell with its supply pins (scripts/handoff_netlist.tcl)"))
    for corner, name in CORNERS.items():
        files.append((f"{level}_{corner}.spef",
                      f"parasitics at {name}, nominal extraction times {CAPACITANCE[corner]} "
                      "(scripts/handoff_spef.tcl)"))
    for mode, name in MODES.items():
        files.append((f"{level}_{mode}.sdc",
                      f"{name} constraints, resolved on the final layout and read back with the same port slacks "
                      f"(scripts/handoff_sdc.tcl from constraints/{level}_{mode}.sdc)"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--layout", required=True, help="layout folder of the level")
    args = parser.parse_args()

    files = expected_files(args.level)
    missing = [name for name, _ in files if not os.path.isfile(os.path.join(args.dir, name))]
    if missing:
        print(f"manifest: {args.dir} lacks {', '.join(missing)}", file=sys.stderr)
        return 1
    known = {name for name, _ in files} | {"MANIFEST.txt", "MANIFEST.txt.new"}
    extra = sorted(set(os.listdir(args.dir)) - known)
    if extra:
        print(f"manifest: {args.dir} holds files that no rule makes: {', '.join(extra)}", file=sys.stderr)
        return 1

    layout = os.path.join(args.layout, "final.odb")
    print(f"{args.level} hand-off views")
    print()
    print(f"Made by make views from {layout}, sha256 {sha256(layout)}.")
    print("This file is written at build time and is not committed.")
    print()
    for name, made in files:
        path = os.path.join(args.dir, name)
        print(f"{name}")
        print(f"  sha256 {sha256(path)}, {os.path.getsize(path)} bytes")
        print(f"  {made}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
