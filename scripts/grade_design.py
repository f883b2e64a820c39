#!/usr/bin/env python3
"""Write a level's design description for a speed grade.

The 165 MHz grade rates the same design: its description is the level's own (designs/NAME.json) with each clock's
period and target taken from the grade, so that the bench runs at the grade's clk period. It is written into the
build folder by make grade-designs and never committed, so that the file lists cannot part from the level's.

    grade_design.py designs/rxbf_top.json --grade 165 --out build/grade/rxbf_top_165.json
"""
import argparse
import json
import sys

# Clock periods of each grade, in ns, as the constraints' grade file gives them (constraints/rxbf_grade.tcl)
GRADES = {
    "150": {"clk": 6.666, "axi_aclk": 13.332, "tck": 50.0},
    "165": {"clk": 6.060, "axi_aclk": 12.120, "tck": 50.0},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    periods = GRADES[args.grade]
    clocks = design.get("clocks")
    if not clocks:
        sys.exit(f"grade_design: {args.design} lists no clocks")
    for clock in clocks:
        port = clock.get("port")
        if port not in periods:
            sys.exit(f"grade_design: {args.design} has clock '{port}', which grade {args.grade} does not name")
        clock["period_ns"] = periods[port]
        clock["target_ns"] = periods[port]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out}, grade {args.grade}: "
          + ", ".join(f"{clock['port']} {clock['period_ns']:.3f} ns" for clock in clocks))


if __name__ == "__main__":
    main()
