#!/usr/bin/env python3
"""Static drop across the hierarchy, from the sign-off runs of both levels"""

import argparse
import csv
import json
import re
import sys

from grade_design import GRADES

SUPPLY = 1.2
LIMIT_PCT = 2.0
SCALE = 1.25
grade = "?"


def fail(message):
    print(f"FAIL  {grade} MHz hierarchy drop: {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")


# Read the worst drop of a rail from a run's ir check
def level_drop(report, rail):
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        fail(f"{report.get('name', '?')}: no ir check in the report")
    for item in items:
        if item.get("name") == f"drop/{rail}":
            found = re.search(r", ([0-9.]+) mV at ", item.get("text", ""))
            if not found:
                fail(f"{report.get('name')}: drop/{rail} cannot be parsed: {item.get('text')}")
            return float(found.group(1))
    fail(f"{report.get('name')}: no drop/{rail} item")


# Check that a run's power and drop come from a workload at the grade's clk period
def check_workload(report):
    name = report.get("name", "?")
    try:
        items = report["checks"]["power"]["items"]
    except (KeyError, TypeError):
        fail(f"{name}: no power check in the report, so its workload's clock is unknown")
    for item in items:
        if item.get("name") == "period/clk":
            found = re.search(r"runs clk at ([0-9.]+) ns", item.get("text", ""))
            if not found:
                fail(f"{name}: period/clk cannot be parsed: {item.get('text')}")
            period = float(found.group(1))
            if abs(period - GRADES[grade]["clk"]) > 1e-3:
                fail(f"{name}: the workload runs clk at {period} ns, not the grade's {GRADES[grade]['clk']:.3f} ns")
            return period
    fail(f"{name}: no period/clk item in the power check")


# Check that the top's drop carries each partition copy's load from the partition's own run
# A top run that counts no partition run, such as one beside a partition run that didn't pass whole, leaves the
# partitions' current out of its grid.
def check_partition_load(top, partition):
    notes = (top.get("checks", {}).get("power") or {}).get("notes") or []
    counted = [float(found.group(1)) for found in
               (re.search(r"each rxbf_partition counts with the ([0-9.]+) mW of its own run", note) for note in notes)
               if found]
    if not counted:
        fail(f"{top.get('name')}: its power check counts no partition run's power, so its drop leaves out the "
             "partitions' current")
    try:
        own = partition["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        fail(f"{partition.get('name')}: no power figure in the power check")
    if abs(counted[0] - own) > 0.006:
        fail(f"{top.get('name')} counts each partition with {counted[0]} mW, but {partition.get('name')} "
             f"gives {own:.2f} mW")
    return counted[0]


# Read the top's drop at each partition instance, where the solver joins its load
def partition_drops(path, rail, instances):
    drops = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("Instance") in instances:
                    try:
                        voltage = float(row["Voltage"])
                    except (KeyError, ValueError):
                        fail(f"{path}: voltage of {row.get('Instance')} cannot be parsed")
                    drop = (SUPPLY - voltage if rail == "VDD" else voltage) * 1e3
                    drops[row["Instance"]] = max(drops.get(row["Instance"], 0.0), drop)
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    missing = sorted(set(instances) - set(drops))
    if missing:
        fail(f"{path}: no voltage at {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="build/signoff/rxbf_partition", help="partition's sign-off run")
    parser.add_argument("--top", default="build/signoff/rxbf_top", help="top's sign-off run")
    parser.add_argument("--instances", default="u_part0,u_part1,u_part2,u_part3")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES), help="speed grade of both runs, in MHz")
    args = parser.parse_args()
    global grade
    grade = args.grade

    partition = read_json(f"{args.partition}/report.json")
    top = read_json(f"{args.top}/report.json")
    instances = args.instances.split(",")
    print(f"hierarchy drop at {grade} MHz: {args.top} and {args.partition}, {SUPPLY} V, "
          f"limit {LIMIT_PCT}% a rail at {SCALE} times the grade's workload")
    for report in (partition, top):
        period = check_workload(report)
        print(f"      {report.get('name')}: workload with clk at {period} ns")
    load = check_partition_load(top, partition)
    print(f"      {top.get('name')}: each partition copy counted with {load} mW, as {partition.get('name')} gives")

    failed = False
    for rail in ("VDD", "VSS"):
        own = level_drop(partition, rail)
        top_worst = level_drop(top, rail)
        at_pins = partition_drops(f"{args.top}/ir/{rail}.voltage.csv", rail, instances)
        worst_instance = max(at_pins, key=at_pins.get)

        # Judge the top's worst point with the partition's worst cell, which bounds any cell of a partition
        bound = top_worst + own
        pct = 100.0 * bound * SCALE / (SUPPLY * 1e3)
        passed = pct <= LIMIT_PCT
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {grade} MHz {rail}: top's worst {top_worst:.3f} mV and partition's "
              f"own {own:.3f} mV, together {bound:.3f} mV, {bound * SCALE:.3f} mV = {pct:.3f}% at {SCALE} times")
        print(f"      {rail}: the top drops {at_pins[worst_instance]:.3f} mV at the node where its solver joins "
              f"{worst_instance}, {(at_pins[worst_instance] + own) * SCALE:.3f} mV with the partition's own at "
              f"{SCALE} times")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
