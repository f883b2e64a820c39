#!/usr/bin/env python3
"""Share of each unit's registers whose clock is gated off, per cycle of the workload, from the sign-off's activity."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import ReportError, unit_of  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    activity = {}
    with open(path) as handle:
        # The table of set lines ends where the script that applies it begins
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                raise ReportError("%s:%d: unparsed line" % (path, number))
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        else:
            raise ReportError("%s: no script after the table, the file may be cut short" % path)
    return activity


def read_flops(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    flops = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            instance, cell = line.split("\t")[:2]
            if re.match(r"sg13g2_s?dfr", cell):
                flops.append(instance)
    if not flops:
        raise ReportError("%s lists no register" % path)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a level")
    parser.add_argument("--clock", action="append", default=[], metavar="UNIT=PORT",
                        help="clock port of a unit's registers (default clk)")
    args = parser.parse_args()
    clock_of = dict(item.split("=", 1) for item in args.clock)
    try:
        activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        flops = read_flops(os.path.join(args.run, "power", "instances.tsv"))
        units = {}
        for flop in flops:
            unit = unit_of(flop)
            port = clock_of.get(unit, "clk")
            if port not in activity:
                raise ReportError("no activity for clock port %s" % port)
            pin = flop + ".CLK"
            if pin not in activity:
                raise ReportError("no activity for %s" % pin)
            edges = min(activity[pin] / activity[port], 1.0)
            row = units.setdefault(unit, {"flops": 0, "gated": 0.0, "never": 0, "always": 0, "port": port})
            row["flops"] += 1
            row["gated"] += 1.0 - edges
            row["never"] += edges < 1e-6
            row["always"] += edges > 0.999
    except ReportError as error:
        print("gated-share: %s" % error)
        return 1

    print("%-20s %-9s %6s %12s %14s %16s" % ("unit", "clock", "flops", "gated share", "always clocked",
                                             "never clocked"))
    total = {"flops": 0, "gated": 0.0, "never": 0, "always": 0}
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["flops"]):
        print("%-20s %-9s %6d %11.1f%% %14d %16d" % (unit, row["port"], row["flops"], 100 * row["gated"] / row["flops"],
                                                    row["always"], row["never"]))
        for key in total:
            total[key] += row[key]
    print("%-20s %-9s %6d %11.1f%% %14d %16d" % ("total", "", total["flops"], 100 * total["gated"] / total["flops"],
                                                total["always"], total["never"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
