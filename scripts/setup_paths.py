#!/usr/bin/env python3
"""Summarize the worst setup paths of a timing report with their clock paths."""

import argparse
import re
import sys

CELL = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            raise ValueError(f"no slack for {start} -> {end}")
        arrival_part, required_part = block.split("data arrival time", 1)
        launch, capture = [], []
        section = None
        for line in arrival_part.splitlines():
            if re.search(r"clock \S+ \((?:rise|fall) edge\)", line):
                section = "launch"
                continue
            match = CELL.match(line)
            if match and section == "launch":
                launch.append((match.group(3), match.group(4), float(match.group(2))))
                if match.group(3).startswith(start + "/"):
                    section = "data"
        section = None
        for line in required_part.splitlines():
            if re.search(r"clock \S+ \((?:rise|fall) edge\)", line):
                section = "capture"
                continue
            match = CELL.match(line)
            if match and section == "capture":
                capture.append((match.group(3), match.group(4), float(match.group(2))))
                if match.group(3).startswith(end + "/"):
                    section = "done"
            if "clock uncertainty" in line:
                section = "done"
        crpr = re.search(r"(-?\d+\.\d+)\s+\S+\s+clock reconvergence pessimism", block)
        if not capture and group not in ("path delay", "asynchronous"):
            raise ValueError(f"no capture clock path for {start} -> {end}")
        edge = re.search(r"(\d+\.\d+)\s+\S+\s+clock \S+ \((?:rise|fall) edge\)", required_part)
        period = float(edge.group(1)) if edge else 0.0
        launch_time = launch[-1][2] if launch else 0.0
        capture_time = (capture[-1][2] - period) if capture else 0.0
        paths.append({
            "start": start, "end": end, "group": group, "slack": float(slack.group(1)),
            "launch": launch_time, "launch_cells": max(len(launch) - 1, 0),
            "capture": capture_time, "capture_cells": max(len(capture) - 1, 0),
            "capture_pin": capture[-1][0] if capture else "",
            "crpr": float(crpr.group(1)) if crpr else 0.0})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    paths = sorted(parse_paths(open(args.report).read()), key=lambda path: path["slack"])[:args.count]
    if not paths:
        sys.exit(f"setup paths: no path in {args.report}")

    # The derate's cost on a path: the late launch clock and the early capture
    # clock against their nominal delays, less the reconvergence credit
    print(f"setup paths {args.label}: {len(paths)} worst from {args.report}")
    print(f"{'slack':>7} {'launch':>7} {'cells':>5} {'capture':>7} {'cells':>5} {'crpr':>6} {'ocv':>6}  start -> end")
    for path in paths:
        late = path["launch"] - path["launch"] / (1 + args.derate)
        early = path["capture"] / (1 - args.derate) - path["capture"]
        path["ocv"] = late + early - path["crpr"]
        print(f"{path['slack']:7.3f} {path['launch']:7.3f} {path['launch_cells']:5d} {path['capture']:7.3f} "
              f"{path['capture_cells']:5d} {path['crpr']:6.3f} {path['ocv']:6.3f}  {path['start']} -> {path['end']}"
              f" (group {path['group']})")
    worst = paths[0]
    mean_ocv = sum(path["ocv"] for path in paths) / len(paths)
    print(f"setup paths {args.label}: worst {worst['slack']:.3f} ns, mean derate cost {mean_ocv:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
