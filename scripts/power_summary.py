#!/usr/bin/env python3
"""Shift power by window, ranked against the weighted transition metric."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wtm import PatternError, read_patterns, wtm, wtm_max  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


class ReportError(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for key in ("flop_outputs", "flop_transitions_per_cycle"):
        if key not in figures:
            raise ReportError(f"{path}: no {key}")
    return figures


def read_power(path):
    try:
        with open(path) as text:
            report = json.load(text)
        power = {group: float(report[group]["total"]) for group in GROUPS + ("Total",)}
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: not a power report ({error})")
    if power["Total"] <= 0:
        raise ReportError(f"{path}: total power is {power['Total']}")
    return power


def read_block_power(path, master):
    """Power that the level's report gives its hardened blocks, which their own runs replace."""
    total = 0.0
    try:
        with open(path) as text:
            header = text.readline().split("\t")
            if header[:2] != ["instance", "master"]:
                raise ReportError(f"{path}: not an instance table")
            for line in text:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 5 and fields[1] == master:
                    total += float(fields[4])
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise ReportError(f"{path}: {error}")
    return total


def run_dirs(window_dir):
    runs = sorted(name for name in os.listdir(window_dir)
                  if os.path.isdir(os.path.join(window_dir, name)))
    if not runs:
        raise ReportError(f"{window_dir}: no power runs")
    return runs


def window_power(window_dir):
    """Total and groups of one window, the top's own run less its blocks plus each block's run."""
    total = dict.fromkeys(GROUPS + ("Total",), 0.0)
    transitions = 0.0
    outputs = 0
    for run in run_dirs(window_dir):
        run_dir = os.path.join(window_dir, run)
        figures = read_figures(os.path.join(run_dir, "figures.txt"))
        power = read_power(os.path.join(run_dir, "power.json"))
        if figures.get("level") == "rxbf_top":
            blocks = read_block_power(os.path.join(run_dir, "instances.tsv"), "rxbf_partition")
            power["Macro"] -= blocks
            power["Total"] -= blocks
        for group in total:
            total[group] += power[group]
        count = int(figures["flop_outputs"])
        transitions += float(figures["flop_transitions_per_cycle"]) * count
        outputs += count
    return total, transitions / outputs


def vector_wtm(chains, window):
    """Normalized WTM of the vectors that the longest chains load in the window."""
    length = max(chain["length"] for chain in chains)
    longest = [chain for chain in chains if chain["length"] == length]
    if window >= len(longest[0]["vectors"]):
        return "flush", 0.0
    kind = longest[0]["vectors"][window][0]
    value = sum(wtm(chain["vectors"][window][1]) for chain in longest)
    return kind, value / (wtm_max(length) * len(longest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="a level's folder of the shift power run")
    parser.add_argument("--virus-mw", type=float, help="the level's workload power, for the ratio")
    args = parser.parse_args()

    try:
        chains = read_patterns(os.path.join(args.directory, "patterns.txt"))
        windows = sorted((name for name in os.listdir(args.directory) if name.startswith("window")),
                         key=lambda name: int(name[len("window"):]))
        if not windows:
            raise ReportError(f"{args.directory}: no windows")
        rows = []
        for name in windows:
            number = int(name[len("window"):])
            power, rate = window_power(os.path.join(args.directory, name))
            kind, normalized = vector_wtm(chains, number)
            rows.append((number, kind, normalized, rate, power))
    except (OSError, PatternError, ReportError) as error:
        print(f"power_summary: {error}", file=sys.stderr)
        return 1

    # Print each window, then rank them by power and by WTM
    length = max(chain["length"] for chain in chains)
    print(f"{args.directory}: {len(rows)} windows of {length} shift cycles")
    print(f"{'window':>6} {'vector':>9} {'WTM':>6} {'toggle':>7} {'seq_mw':>7} {'comb_mw':>7} {'clock_mw':>8} "
          f"{'macro_mw':>8} {'total_mw':>8}")
    for number, kind, normalized, rate, power in rows:
        print(f"{number:>6} {kind:>9} {normalized:>6.3f} {rate:>7.4f} {power['Sequential'] * 1e3:>7.3f} "
              f"{power['Combinational'] * 1e3:>7.3f} {power['Clock'] * 1e3:>8.3f} {power['Macro'] * 1e3:>8.3f} "
              f"{power['Total'] * 1e3:>8.3f}")
    average = sum(row[4]["Total"] for row in rows) / len(rows)
    worst = max(rows, key=lambda row: row[4]["Total"])
    print(f"shift power: average {average * 1e3:.3f} mW, worst window {worst[0]} ({worst[1]}) "
          f"{worst[4]['Total'] * 1e3:.3f} mW")
    by_power = [row[0] for row in sorted(rows, key=lambda row: -row[4]["Total"])]
    by_wtm = [row[0] for row in sorted(rows, key=lambda row: -row[2])]
    by_toggle = [row[0] for row in sorted(rows, key=lambda row: -row[3])]
    print(f"rank by power:  {' '.join(map(str, by_power))}")
    print(f"rank by WTM:    {' '.join(map(str, by_wtm))}")
    print(f"rank by toggle: {' '.join(map(str, by_toggle))}")
    if args.virus_mw:
        ratio = worst[4]["Total"] * 1e3 / args.virus_mw
        print(f"worst shift / workload: {ratio:.3f}")
        if ratio > 1:
            print(f"shift exceeds the workload: scale the drop limit by {1 / ratio:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
