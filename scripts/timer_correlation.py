#!/usr/bin/env python3
# Timer correlation against sign-off

import argparse
import glob
import hashlib
import json
import os
import sys

from grade_design import GRADES

CORNER_PREFIX = {"slow": "slow_", "fast": "fast_", "typ": "typ_"}
CHECKS = [("setup", "max"), ("hold", "min")]


class Unreadable(Exception):
    pass


def signoff_table(run, mode, corner):
    found = glob.glob(os.path.join(run, "timing", mode, CORNER_PREFIX[corner] + "*", "sta.tsv"))
    if len(found) != 1:
        raise Unreadable(f"{len(found)} sign-off reports for {mode}/{corner} under {run}/timing")
    return found[0]


# Read the sign-off's endpoint slacks and clock periods
# The file ends in an "end" record, so a run cut short is caught here.
def read_signoff(path):
    slacks = {}
    periods = {}
    last = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            try:
                if fields[0] == "slack":
                    delay, role, _, slack, endpoint = fields[1:6]
                    if delay not in ("max", "min") or not endpoint:
                        raise ValueError(delay)
                    key = (delay, role, endpoint)
                    slacks[key] = min(float(slack), slacks.get(key, float("inf")))
                elif fields[0] == "clock":
                    periods[fields[1]] = float(fields[2])
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
    if last != "end":
        raise Unreadable(f"{path} does not end with its end record")
    if not slacks or not periods:
        raise Unreadable(f"{path} holds no slack or no clock")
    return slacks, periods


# Check that the sign-off's run read the same final DEF as the flow's database
def check_layout(run, level, def_path):
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{report}: {error}")
    signed = [digest for name, digest in inputs.items() if name.endswith(f"{level}/final.def")]
    if len(signed) != 1:
        raise Unreadable(f"{report} lists {len(signed)} final DEFs of {level}")
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest != signed[0]:
        raise Unreadable(f"{def_path} is not the DEF that the sign-off's run read")


# Stop where a clock runs at another grade's period, which marks a run of the other grade
# Scan shift's clocks run at their own periods at both grades, so they pass.
def check_grade(periods, grade, source):
    for clock, period in sorted(periods.items()):
        own = GRADES[grade].get(clock)
        others = [values[clock] for name, values in GRADES.items() if name != grade and clock in values]
        if own is not None and abs(period - own) > 1e-3 and any(abs(period - other) <= 1e-3 for other in others):
            raise Unreadable(f"{source} times {clock} at {period} ns, another grade's period, "
                             f"not the {grade} MHz grade's {own:.3f} ns")


def read_flow(path, corner):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:7] != ["corner", "delay", "role", "endpoint", "slack", "clock", "period"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                row_corner, delay, role, endpoint, slack, clock, period = fields[:7]
                if row_corner != corner:
                    continue
                key = (delay, role, endpoint)
                value = (float(slack), clock, float(period))
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot parse {line.strip()[:120]!r}")
            if key not in slacks or value[0] < slacks[key][0]:
                slacks[key] = value
    if not slacks:
        raise Unreadable(f"{path} holds no slack at corner {corner}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with the sign-off's")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_PREFIX))
    parser.add_argument("--flow", required=True, help="table of scripts/timer_correlation.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off's run folder of the level")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--def", dest="def_path", help="the flow's final DEF, which the sign-off's run must have read")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--share", type=float, default=0.02, help="allowed difference, as a share of the period")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES),
                        help="speed grade, in MHz, of the sign-off run and the flow's constraints")
    args = parser.parse_args()
    name = f"{args.grade} MHz {args.level} {args.mode} {args.corner}"

    try:
        report = signoff_table(args.signoff, args.mode, args.corner)
        print(f"timer correlation: {name}: sign-off {report}, flow {args.flow}")
        if args.def_path:
            check_layout(args.signoff, args.level, args.def_path)
        signoff, periods = read_signoff(report)
        check_grade(periods, args.grade, report)
        flow = read_flow(args.flow, args.corner)
    except (Unreadable, OSError) as error:
        print(f"FAIL  timer correlation {name}: {error}")
        return 1

    failures = []
    lines = [f"# {name}: flow minus sign-off slack, in ns; limit {args.share:.0%} of the capture clock's period",
             f"# sign-off {report}", f"# flow {args.flow}",
             "\t".join(["check", "role", "endpoint", "clock", "signoff", "flow", "difference", "limit", "verdict"])]
    summary = {}
    for check, delay in CHECKS:
        ranked = sorted((slack, role, endpoint) for (side, role, endpoint), slack in signoff.items() if side == delay)
        differences = []
        signed = []
        for slack, role, endpoint in ranked[:args.count]:
            if (delay, role, endpoint) not in flow:
                failures.append(f"{check} {role} {endpoint}: not timed by the flow")
                lines.append("\t".join([check, role, endpoint, "-", f"{slack:.3f}", "-", "-", "-", "FAIL"]))
                continue
            flow_slack, clock, flow_period = flow[(delay, role, endpoint)]

            # Hold an unclocked path, such as a bound from a static input to a diode, to the fastest clock
            if clock == "none":
                clock = min(periods, key=periods.get)
                flow_period = periods[clock]
            if clock not in periods:
                failures.append(f"{check} {role} {endpoint}: clock {clock} is not in the sign-off's report")
                continue
            if abs(periods[clock] - flow_period) > 1e-3:
                failures.append(f"{clock}: period {flow_period} in the flow, {periods[clock]} in the sign-off")
            limit = args.share * periods[clock]
            difference = flow_slack - slack
            differences.append(abs(difference))
            signed.append(difference)
            verdict = "ok" if abs(difference) <= limit else "FAIL"
            if verdict != "ok":
                failures.append(f"{check} {role} {endpoint}: differs by {difference:+.3f} ns, over {limit:.3f} ns")
            lines.append("\t".join([check, role, endpoint, clock, f"{slack:.3f}", f"{flow_slack:.3f}",
                                    f"{difference:+.3f}", f"{limit:.3f}", verdict]))
        if len(ranked) < args.count:
            failures.append(f"{check}: only {len(ranked)} endpoints in the sign-off's report")
        if differences:
            summary[check] = (max(differences), sum(differences) / len(differences), sum(signed) / len(signed),
                              len(differences))
        else:
            failures.append(f"{check}: no endpoint compared")

    for check, (worst, mean, bias, count) in summary.items():
        lines.append(f"# {check}: {count} endpoints, worst |difference| {worst:.3f} ns, mean {mean:.3f} ns, "
                     f"mean signed {bias:+.3f} ns")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    figures = ", ".join(f"{check} worst {worst:.3f} mean {mean:.3f} bias {bias:+.3f} ns"
                        for check, (worst, mean, bias, _) in summary.items())
    for failure in failures[:20]:
        print(f"      {failure}")
    if failures:
        print(f"FAIL  timer correlation {name}: {figures}; {len(failures)} faults, table {args.out}")
        return 1
    print(f"PASS  timer correlation {name}: {figures}; table {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
