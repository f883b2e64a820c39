#!/usr/bin/env python3
"""Workload power of a level split by unit and by kind of cell, from the sign-off's power report."""

import argparse
import json
import os
import re
import sys

KINDS = ("clock", "sequential", "combinational", "macro", "leakage")


class ReportError(Exception):
    pass


def unit_of(instance):
    first = re.split(r"[./]", instance, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    if first.startswith("spare_"):
        return "spare cells"
    if first.startswith(("clkbuf", "clkload", "clk_", "clock_", "axi_aclk_")):
        return "clock tree"
    if "." in instance or "/" in instance:
        return first
    return "level's own cells"


def kind_of(cell, instance):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(s?dfr|sdf|dfr|dll|dlh)", cell):
        return "sequential"
    if "lgcp" in cell or unit_of(instance) == "clock tree" or "clkbuf" in instance.split(".")[-1]:
        return "clock"
    return "combinational"


def read_report(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            raise ReportError("%s is missing" % path)
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    parts = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
    if any(key not in figures for key in parts):
        raise ReportError("%s lacks one of %s" % (report, ", ".join(parts)))
    # A hardened block's power is added from its own run, not from these instances
    own = sum(figures[key] for key in parts)
    split = {}
    count = 0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header or "leakage_w" not in header:
            raise ReportError("%s: unexpected header %s" % (table, header))
        total_index = header.index("total_w")
        leakage_index = header.index("leakage_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError("%s:%d: %d fields" % (table, number, len(fields)))
            try:
                total = float(fields[total_index]) * 1e3
                leakage = float(fields[leakage_index]) * 1e3
            except ValueError:
                raise ReportError("%s:%d: unreadable power" % (table, number))
            unit = unit_of(fields[0])
            kind = kind_of(fields[1], fields[0])
            row = split.setdefault(unit, dict.fromkeys(KINDS + ("cells", "flops"), 0.0))
            row[kind] += total - leakage
            row["leakage"] += leakage
            row["cells"] += 1
            row["flops"] += kind == "sequential"
            count += 1
    if not count:
        raise ReportError("%s has no instances" % table)
    total = sum(sum(row[k] for k in KINDS) for row in split.values())
    if abs(total - own) > 0.01 * own:
        raise ReportError("instances add up to %.3f mW, the report gives %.3f mW" % (total, own))
    return split, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a level")
    parser.add_argument("--base", help="a second run of the same level to compare against")
    args = parser.parse_args()
    try:
        split, figures = read_report(args.run)
        base = read_report(args.base)[0] if args.base else None
    except ReportError as error:
        print("power-split: %s" % error)
        return 1

    print("sign-off groups: %s" % ", ".join("%s %.3f mW" % (key[:-9], figures[key]) for key in sorted(figures)
                                             if key.endswith("_power_mw")))
    print("%-22s %7s %6s %8s %8s %8s %8s %8s %9s%s" % ("unit", "cells", "flops", *KINDS, "total",
                                                        "   change" if base else ""))
    units = sorted(set(split) | set(base or {}), key=lambda u: -sum(split.get(u, {}).get(k, 0) for k in KINDS))
    for unit in units:
        row = split.get(unit, dict.fromkeys(KINDS + ("cells", "flops"), 0.0))
        total = sum(row[k] for k in KINDS)
        change = ""
        if base is not None:
            old = base.get(unit)
            change = "  %+8.3f" % (total - (sum(old[k] for k in KINDS) if old else 0.0))
        print("%-22s %7d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f%s" % (
            unit, row["cells"], row["flops"], *(row[k] for k in KINDS), total, change))
    grand = sum(sum(row[k] for k in KINDS) for row in split.values())
    line = "%-22s %7d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f" % (
        "total", sum(r["cells"] for r in split.values()), sum(r["flops"] for r in split.values()),
        *(sum(r[k] for r in split.values()) for k in KINDS), grand)
    if base is not None:
        line += "  %+8.3f" % (grand - sum(sum(r[k] for k in KINDS) for r in base.values()))
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
