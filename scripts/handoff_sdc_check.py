#!/usr/bin/env python3
"""Hand-off SDC check."""

import argparse
import re
import sys

from grade_design import GRADES


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "corner", "check", "slack"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {line.strip()!r} has {len(fields)} fields")
            port, _, corner, check, slack = fields
            slacks[(port, corner, check)] = None if slack == "-" else float(slack)
    if not slacks:
        raise ValueError(f"{path} holds no slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--log", required=True, help="log of the session that read it back")
    parser.add_argument("--source", required=True, help="port slacks with the project's constraints")
    parser.add_argument("--handoff", required=True, help="port slacks with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="ns")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES) + ["both"],
                        help="speed grade that the file serves, in MHz, or both")
    args = parser.parse_args()
    failed = False

    def report(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        failed |= not ok

    with open(args.sdc) as handle:
        lines = handle.read().splitlines()

    # Check the grade that the file names and its clocks' periods
    # A clock whose period differs between the grades must run at the file's grade, and in a file for both grades
    # no such clock may appear.
    wanted = "both" if args.grade == "both" else f"{args.grade} MHz"
    named = [found.group(1) for found in (re.match(r"# Speed grade: (both|\d+ MHz)\.", line) for line in lines)
             if found]
    report(named == [wanted], f"{args.sdc}: serves the speed grade {', '.join(named) or 'none named'}, wanted {wanted}")
    wrong = []
    for line in lines:
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if not clock:
            continue
        name, period = clock.group(1), float(clock.group(2))
        grade_periods = {grade: periods[name] for grade, periods in GRADES.items() if name in periods}
        if len(set(grade_periods.values())) < 2 or all(abs(period - value) > 1e-3 for value in grade_periods.values()):
            continue
        if args.grade == "both" or abs(period - grade_periods[args.grade]) > 1e-3:
            wrong.append(f"{name} at {period} ns")
    report(not wrong, f"{args.sdc}: {len(wrong)} clocks at the period of a grade that the file does not serve")
    for text in wrong:
        print(f"      {text}")

    # Check that the file stands alone
    outside = [line for line in lines if not line.startswith("#")
               and re.search(r"\bsource\b|::env|\$env|\bglob\b|(^|[\s{\"])/\w", line)]
    lines_read = "line reads" if len(outside) == 1 else "lines read"
    report(not outside, f"{args.sdc}: {len(outside)} {lines_read} another file or the environment")
    for line in outside[:5]:
        print(f"      {line}")

    # Check that each exception has a comment above its group
    exceptions = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                  "set_disable_timing", "set_clock_groups")
    bare = []
    for index, line in enumerate(lines):
        if not line.startswith(exceptions):
            continue
        above = index - 1
        while above >= 0 and lines[above] and not lines[above].startswith("#"):
            above -= 1
        if above < 0 or not lines[above].startswith("#"):
            bare.append(line)
    report(not bare, f"{args.sdc}: {len(bare)} exceptions without a comment above them")

    # Check the reading: no warning, error or unmatched name between the markers
    with open(args.log) as handle:
        log = handle.read().splitlines()
    starts = [i for i, line in enumerate(log) if line.startswith("handoff: reading ")]
    ends = [i for i, line in enumerate(log) if line.startswith("handoff: read ")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        report(False, f"{args.log}: the reading of the hand-off SDC is not marked once")
    else:
        noise = [line for line in log[starts[0] + 1:ends[0]]
                 if re.search(r"WARNING|ERROR|matches nothing", line)]
        report(not noise, f"{args.log}: {len(noise)} warnings, errors or unmatched names while reading the SDC")
        for line in noise[:5]:
            print(f"      {line}")

    # Compare the port slacks
    source = read_slacks(args.source)
    handoff = read_slacks(args.handoff)
    missing = sorted(set(source) ^ set(handoff))
    report(not missing, f"{len(missing)} port checks in one list of slacks and not the other")
    worst = 0.0
    differing = []
    for key in sorted(set(source) & set(handoff)):
        old, new = source[key], handoff[key]
        if (old is None) != (new is None):
            differing.append((key, old, new))
            continue
        if old is None:
            continue
        gap = abs(old - new)
        worst = max(worst, gap)
        if gap > args.tolerance:
            differing.append((key, old, new))
    timed = sum(1 for value in source.values() if value is not None)
    report(not differing, f"{timed} timed port and crossing checks agree within {args.tolerance} ns "
           f"(worst {worst:.4f} ns, {len(differing)} differ)")
    for (port, corner, check), old, new in differing[:10]:
        print(f"      {port} {corner} {check}: {old} with the project's constraints, {new} with the hand-off SDC")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
