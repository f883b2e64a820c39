#!/usr/bin/env python3
"""Shift power by window, ranked against the weighted transition metric."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wtm import PatternError, read_patterns, wtm, wtm_max  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
LEVELS = {"rxbf_partition": "Partition", "rxbf_top": "Top"}
KINDS = {"random": "pseudo-random", "zeros": "zeros", "ones": "ones", "runs": "zeros then ones",
         "alternate": "alternating", "flush": "flush (zeros)"}
FLOP = "sg13g2_sdfrbp"
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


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


def read_manifest(path):
    """Checksums of the run's layout inputs, and a label naming each level's database by its short checksum."""
    files = {}
    try:
        with open(path) as text:
            if text.readline().rstrip("\n").split("\t") != ["sha256", "file", "source"]:
                raise ReportError(f"{path}: not an input manifest")
            for number, line in enumerate(text, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                    raise ReportError(f"{path}, line {number}: not SHA256 FILE SOURCE")
                files[fields[1]] = fields[0]
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    databases = sorted(name for name in files if name.endswith(".odb"))
    if not databases:
        raise ReportError(f"{path}: no layout database")
    return ", ".join(f"{name} {files[name][:8]}" for name in databases)


def run_dirs(window_dir):
    runs = sorted(name for name in os.listdir(window_dir)
                  if os.path.isdir(os.path.join(window_dir, name)))
    if not runs:
        raise ReportError(f"{window_dir}: no power runs")
    return runs


def window_power(window_dir):
    """Groups of one window, the top's own run less its blocks plus each block's run, and each run's total."""
    total = dict.fromkeys(GROUPS + ("Total",), 0.0)
    runs = {}
    transitions = 0.0
    outputs = 0
    periods = set()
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
        runs[run] = (figures.get("level"), power["Total"])
        count = int(figures["flop_outputs"])
        transitions += float(figures["flop_transitions_per_cycle"]) * count
        outputs += count
        periods.add(float(figures.get("period_ns", "nan")))
    if len(periods) != 1:
        raise ReportError(f"{window_dir}: the runs disagree on the clock period ({sorted(periods)})")
    return total, transitions / outputs, runs, periods.pop()


def vector_wtm(chains, window):
    """Normalized WTM of the vectors that the longest chains load in the window."""
    length = max(chain["length"] for chain in chains)
    longest = [chain for chain in chains if chain["length"] == length]
    if window >= len(longest[0]["vectors"]):
        return "flush", 0.0
    kind = longest[0]["vectors"][window][0]
    value = sum(wtm(chain["vectors"][window][1]) for chain in longest)
    return kind, value / (wtm_max(length) * len(longest))


def read_workload(folder):
    """Workload power of a level's sign-off run, and the mean output activity of its flops."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as text:
            figures = json.load(text)["figures"]
        workload = {"folder": folder, "power_mw": float(figures["power_mw"])}
    except OSError as error:
        raise ReportError(f"{report_path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{report_path}: no workload power ({error})")

    # List the flops that the sign-off's power run saw
    table_path = os.path.join(folder, "power", "instances.tsv")
    flops = []
    try:
        with open(table_path) as text:
            if text.readline().split("\t")[:2] != ["instance", "cell"]:
                raise ReportError(f"{table_path}: not an instance table")
            for line in text:
                fields = line.split("\t")
                if len(fields) > 1 and fields[1].startswith(FLOP):
                    flops.append(fields[0].replace("/", ".") + ".Q")
    except OSError as error:
        raise ReportError(f"{table_path}: {error.strerror}")
    if not flops:
        raise ReportError(f"{table_path}: no {FLOP} flops")

    # Take each flop output's transition density, in transitions a second
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    density = {}
    try:
        with open(activity_path) as text:
            for line in text:
                match = ACTIVITY.match(line.rstrip("\n"))
                if match:
                    density[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        raise ReportError(f"{activity_path}: {error.strerror}")
    except ValueError as error:
        raise ReportError(f"{activity_path}: {error}")
    missing = [pin for pin in flops if pin not in density]
    if missing:
        raise ReportError(f"{activity_path}: no activity for {len(missing)} of {len(flops)} flop outputs, "
                          f"such as {missing[0]}")
    workload["flops"] = len(flops)
    workload["transitions_per_us"] = sum(density[pin] for pin in flops) / len(flops) / 1e6
    return workload


def pairs_in_order(rows, key, reference):
    """Pairs of windows that key orders as reference does, of those that key tells apart."""
    same = 0
    compared = 0
    for first in range(len(rows)):
        for second in range(first + 1, len(rows)):
            step = key(rows[first]) - key(rows[second])
            if step == 0:
                continue
            compared += 1
            if step * (reference(rows[first]) - reference(rows[second])) > 0:
                same += 1
    return same, compared


def summarize(directory, virus_mw, signoff, inputs):
    """Read one level's windows and print them; return what the tables need."""
    level = os.path.basename(os.path.normpath(directory))
    chains = read_patterns(os.path.join(directory, "patterns.txt"))
    windows = sorted((name for name in os.listdir(directory) if re.fullmatch(r"window\d+", name)),
                     key=lambda name: int(name[len("window"):]))
    if not windows:
        raise ReportError(f"{directory}: no windows")
    rows = []
    for name in windows:
        number = int(name[len("window"):])
        power, rate, runs, period_ns = window_power(os.path.join(directory, name))
        kind, normalized = vector_wtm(chains, number)
        rows.append({"window": number, "kind": kind, "wtm": normalized, "rate": rate, "power": power,
                     "runs": runs, "per_us": rate * 1e3 / period_ns})
    numbers = [row["window"] for row in rows]
    if numbers != list(range(len(rows))):
        raise ReportError(f"{directory}: windows {numbers} are not numbered from 0 without a gap")
    workload = read_workload(os.path.join(signoff, level)) if signoff else None
    if workload and virus_mw is None:
        virus_mw = workload["power_mw"]

    # Print each window, then rank them by power and by WTM
    length = max(chain["length"] for chain in chains)
    print(f"{directory}: {len(rows)} windows of {length} shift cycles")
    if inputs:
        print(f"inputs: {inputs}")
    print(f"{'window':>6} {'vector':>9} {'WTM':>6} {'toggle':>7} {'seq_mw':>7} {'comb_mw':>7} {'clock_mw':>8} "
          f"{'macro_mw':>8} {'total_mw':>8}")
    for row in rows:
        power = row["power"]
        print(f"{row['window']:>6} {row['kind']:>9} {row['wtm']:>6.3f} {row['rate']:>7.4f} "
              f"{power['Sequential'] * 1e3:>7.3f} {power['Combinational'] * 1e3:>7.3f} {power['Clock'] * 1e3:>8.3f} "
              f"{power['Macro'] * 1e3:>8.3f} {power['Total'] * 1e3:>8.3f}")
    if any(level_name == "rxbf_top" for row in rows for level_name, _ in row["runs"].values()):
        print(f"{'window':>6} {'blocks_mw':>9} {'own_mw':>8}")
        for row in rows:
            blocks = sum(total for level_name, total in row["runs"].values() if level_name != "rxbf_top")
            print(f"{row['window']:>6} {blocks * 1e3:>9.3f} {(row['power']['Total'] - blocks) * 1e3:>8.3f}")
    average = sum(row["power"]["Total"] for row in rows) / len(rows)
    worst = max(rows, key=lambda row: row["power"]["Total"])
    print(f"shift power: average {average * 1e3:.3f} mW, worst window {worst['window']} ({worst['kind']}) "
          f"{worst['power']['Total'] * 1e3:.3f} mW")
    by_power = [row["window"] for row in sorted(rows, key=lambda row: -row["power"]["Total"])]
    by_wtm = [row["window"] for row in sorted(rows, key=lambda row: -row["wtm"])]
    by_toggle = [row["window"] for row in sorted(rows, key=lambda row: -row["rate"])]
    print(f"rank by power:  {' '.join(map(str, by_power))}")
    print(f"rank by WTM:    {' '.join(map(str, by_wtm))}")
    print(f"rank by toggle: {' '.join(map(str, by_toggle))}")
    for name, key in (("WTM", lambda row: row["wtm"]), ("toggle", lambda row: row["rate"])):
        same, compared = pairs_in_order(rows, key, lambda row: row["power"]["Total"])
        verdict = "agrees" if same == compared else "disagrees"
        print(f"rank by {name} {verdict} with rank by power: {same} of {compared} window pairs in the same order")
    if workload:
        print(f"workload: {workload['power_mw']:.3f} mW, flop outputs {workload['transitions_per_us']:.2f} "
              f"transitions per us over {workload['flops']} flops, from {workload['folder']}")
    if virus_mw:
        ratio = worst["power"]["Total"] * 1e3 / virus_mw
        print(f"worst shift / workload: {ratio:.3f}")
        if ratio > 1:
            print(f"shift exceeds the workload: scale the drop limit by {1 / ratio:.3f}")
        else:
            print("the workload exceeds the worst shift window")
    return {"level": level, "rows": rows, "average": average, "worst": worst, "virus_mw": virus_mw,
            "workload": workload}


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def format_fraction(value):
    return "0" if value == 0 else f"{value:.3f}"


def format_rate(value):
    return f"{value:.1f}" if value >= 1 else f"{value:.2f}"


def window_tables(level, layouts):
    rows = level["rows"]
    if level["level"] == "rxbf_top":
        table = []
        for row in rows:
            blocks = sum(total for name, total in row["runs"].values() if name != "rxbf_top")
            table.append([row["window"], KINDS.get(row["kind"], row["kind"]), format_fraction(row["wtm"]),
                          f"{row['rate']:.3f}", milliwatts(blocks), milliwatts(row["power"]["Total"] - blocks),
                          milliwatts(row["power"]["Total"])])
        return list_table(f"Top shift power by window, {layouts}",
                          ["Window", "Vector loaded by the partition chains", "Normalized WTM",
                           "Flops toggling a cycle", "Four partitions (mW)", "Top's own (mW)", "Total (mW)"], table)
    table = [[row["window"], KINDS.get(row["kind"], row["kind"]), format_fraction(row["wtm"]), f"{row['rate']:.3f}",
              milliwatts(row["power"]["Clock"]), milliwatts(row["power"]["Sequential"]),
              milliwatts(row["power"]["Combinational"]), milliwatts(row["power"]["Macro"]),
              milliwatts(row["power"]["Total"])] for row in rows]
    title = LEVELS.get(level["level"], level["level"])
    return list_table(f"{title} shift power by window, {layouts}",
                      ["Window", "Vector loaded", "Normalized WTM", "Flops toggling a cycle", "Clock (mW)",
                       "Sequential (mW)", "Combinational (mW)", "SRAMs (mW)", "Total (mW)"], table)


def ranking_table(level, layouts):
    runs = [(level["virus_mw"], "Workload (150 MHz)", "", format_rate(level["workload"]["transitions_per_us"]))]
    previous = None
    for row in level["rows"]:
        kind = KINDS.get(row["kind"], row["kind"])
        if row["kind"] == "flush":
            kind = "flush"
        name = f"Shift window {row['window']}, {kind}"
        if previous:
            name += f" after {previous}"
        previous = KINDS.get(row["kind"], row["kind"]) if row["kind"] != "flush" else "flush"
        runs.append((row["power"]["Total"] * 1e3, name, format_fraction(row["wtm"]), format_rate(row["per_us"])))
    runs.sort(key=lambda run: -run[0])
    table = [[rank, name, wtm_text, per_us, f"{power:.2f}"]
             for rank, (power, name, wtm_text, per_us) in enumerate(runs, 1)]
    title = LEVELS.get(level["level"], level["level"])
    return list_table(f"{title} runs ranked by power, {layouts}",
                      ["Rank", "Run", "Normalized WTM of the vector loaded",
                       "Flop output transitions (per flop per us)", "Power (mW)"], table)


def write_tables(path, levels, layouts):
    lines = []
    for level in levels:
        lines += window_tables(level, layouts)
    compared = [level for level in levels if level["virus_mw"]]
    if compared:
        table = [[LEVELS.get(level["level"], level["level"]), f"{level['virus_mw']:.2f}",
                  f"{level['average'] * 1e3:.2f}",
                  f"{level['worst']['power']['Total'] * 1e3:.2f} (window {level['worst']['window']})",
                  f"{level['worst']['power']['Total'] * 1e3 / level['virus_mw']:.3f}"] for level in compared]
        lines += list_table(f"Shift power against workload power, {layouts}",
                            ["Level", "Workload (mW)", "Shift, average over the run (mW)",
                             "Shift, worst window (mW)", "Worst shift over workload"], table)
    for level in levels:
        if level["workload"] and level["level"] != "rxbf_top":
            lines += ranking_table(level, layouts)
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print(f"power_summary: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directories", nargs="+", metavar="directory",
                        help="a level's folder of the shift power run, named after the level")
    parser.add_argument("--virus-mw", type=float, help="the level's workload power, for the ratio")
    parser.add_argument("--signoff", help="folder of the levels' sign-off runs, which give the workload power "
                                          "(LEVEL/report.json) and flop activity (LEVEL/activity/activity.tcl)")
    parser.add_argument("--rst", help="write the tables of the levels to this file")
    parser.add_argument("--layouts", default="the layouts named in the run's log",
                        help="how the tables' titles name the layouts")
    parser.add_argument("--manifest", help="the run's manifest of layout inputs (SHA256, file and source a line), "
                                           "whose databases the summary and the tables' titles name")
    args = parser.parse_args()
    if args.virus_mw is not None and len(args.directories) > 1:
        parser.error("--virus-mw applies to one level; give --signoff for several")

    try:
        inputs = read_manifest(args.manifest) if args.manifest else None
        levels = [summarize(directory, args.virus_mw, args.signoff, inputs) for directory in args.directories]
        if args.rst:
            write_tables(args.rst, levels, f"{args.layouts}, {inputs}" if inputs else args.layouts)
    except (OSError, PatternError, ReportError) as error:
        print(f"power_summary: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
