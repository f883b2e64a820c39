#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import re
import sys
import textwrap

from grade_design import GRADES

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
CAPACITANCE = {"slow": "1.12 (max RC)", "typ": "1.0", "fast": "0.88 (min RC)"}
MODES = {"func": "functional", "shift": "scan shift"}
KINDS = {".gds": "Layout", ".lef": "Abstract", ".lib": "Timing views", ".v": "Netlists", ".spef": "Parasitics"}


def sdc_name(level, mode, grade):
    return f"{level}_{mode}.sdc" if grade == "both" else f"{level}_{mode}_{grade}.sdc"


def expected_files(level, sdcs):
    """Each hand-off file of a level with what made it, the SDCs last."""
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
    files.append(("README.txt", "which file serves which speed grade and mode (scripts/handoff_manifest.py --readme)"))
    for mode, grade in sdcs:
        serves = "both grades" if grade == "both" else f"the {grade} MHz grade"
        files.append((sdc_name(level, mode, grade),
                      f"{MODES[mode]} constraints for {serves}, resolved on the final layout and read back with the "
                      f"same port slacks (scripts/handoff_sdc.tcl from constraints/{level}_{mode}.sdc)"))
    return files


def sdc_header(path, label):
    """The grade and clock periods that a hand-off SDC names in its header."""
    with open(path) as handle:
        text = handle.read()
    grade = re.search(r"^# Speed grade: (both|\d+ MHz)\.", text, re.M)
    periods = re.search(r"^# Clock periods: (.*)$", text, re.M)
    if not grade or not periods:
        raise ValueError(f"{path} names no speed grade or no clock periods in its header")
    found = grade.group(1).split()[0]
    if found != label:
        raise ValueError(f"{path} serves the speed grade {found}, not {label}")
    return periods.group(1)


def write_readme(level, folder, sdcs, layout_grade):
    """The folder's guide: the files that serve both grades, and the SDC of each grade and mode."""
    files = expected_files(level, sdcs)
    constraints = {sdc_name(level, mode, grade) for mode, grade in sdcs}
    shared = [name for name, _ in files if name not in constraints and name != "README.txt"]
    rows = []
    for mode, grade in sdcs:
        name = sdc_name(level, mode, grade)
        periods = sdc_header(os.path.join(folder, name), grade)
        rows.append((name, MODES[mode], "both" if grade == "both" else f"{grade} MHz", periods))
    grades = " and ".join(f"{grade} MHz (clk {periods['clk']:.3f} ns)" for grade, periods in sorted(GRADES.items()))
    viewer = ("make handoff-readback times the chip through them against the full layout at each grade"
              if level.endswith("_top") else "the top's layout and its sign-off runs of both grades read them")
    paragraphs = [
        f"{level} hand-off views",
        "Written by make views (scripts/handoff_manifest.py --readme). This file is generated at build time and is "
        "not committed.",
        f"The design has two speed grades, {grades}. 150 MHz is the product's grade and the sign-off of record. tck "
        "and scan shift run at the same periods at both grades. One layout serves both grades, synthesized and laid "
        f"out with the constraints at {layout_grade} MHz.",
        "Files for both grades",
        "The layout, its abstract, its netlists and parasitics, and the timing views serve both grades. The timing "
        f"views are written once, with the constraints at {layout_grade} MHz, and {viewer}."]
    lines = []
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=116) + [""]
    for suffix, kind in KINDS.items():
        names = [name for name in shared if name.endswith(suffix)]
        lines += textwrap.wrap(", ".join(names), width=116, initial_indent=f"  {kind + ':':<14}",
                               subsequent_indent=" " * 16, break_on_hyphens=False)
    lines += ["", "Constraints of each grade and mode", ""]
    lines += textwrap.wrap("A mode whose constraints read the speed grade has one SDC for each grade, named after it. "
                           "A mode whose constraints don't has one SDC for both. Read the timing views of a mode with "
                           "that mode's SDC at your grade. Each SDC names its grade in its header.", width=116) + [""]
    header = ("File", "Mode", "Speed grade", "Clock periods")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    for row in [header] + rows:
        lines.append("  " + "  ".join(f"{row[column]:<{widths[column]}}" for column in range(3)) + "  " + row[3])
    return "\n".join(lines) + "\n"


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
    parser.add_argument("--layout", help="layout folder of the level")
    parser.add_argument("--sdc", action="append", required=True,
                        help="MODE:GRADE of each hand-off SDC, GRADE 150, 165 or both")
    parser.add_argument("--readme", action="store_true", help="write the folder's guide instead of the manifest")
    parser.add_argument("--layout-grade", help="speed grade that the layout was closed at, for the guide")
    args = parser.parse_args()
    sdcs = [tuple(entry.split(":")) for entry in args.sdc]
    wrong = [entry for entry in sdcs if len(entry) != 2 or entry[0] not in MODES
             or entry[1] not in list(GRADES) + ["both"]]
    if wrong:
        print(f"manifest: --sdc {wrong[0]} is not MODE:GRADE", file=sys.stderr)
        return 1

    if args.readme:
        if not args.layout_grade:
            print("manifest: the guide needs --layout-grade", file=sys.stderr)
            return 1
        try:
            sys.stdout.write(write_readme(args.level, args.dir, sdcs, args.layout_grade))
        except (OSError, ValueError) as error:
            print(f"manifest: {error}", file=sys.stderr)
            return 1
        return 0
    if not args.layout:
        print("manifest: the manifest needs --layout", file=sys.stderr)
        return 1

    files = expected_files(args.level, sdcs)
    missing = [name for name, _ in files if not os.path.isfile(os.path.join(args.dir, name))]
    if missing:
        print(f"manifest: {args.dir} lacks {', '.join(missing)}", file=sys.stderr)
        return 1
    known = {name for name, _ in files} | {"MANIFEST.txt", "MANIFEST.txt.new", "README.txt.new"}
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
