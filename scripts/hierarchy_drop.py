#!/usr/bin/env python3
"""Static drop across the hierarchy, from the sign-off runs of both levels"""

import argparse
import csv
import json
import re
import sys

SUPPLY = 1.2
LIMIT_PCT = 2.0
SCALE = 1.25


def fail(message):
    print(f"FAIL  hierarchy drop: {message}")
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
    args = parser.parse_args()

    partition = read_json(f"{args.partition}/report.json")
    top = read_json(f"{args.top}/report.json")
    instances = args.instances.split(",")
    print(f"hierarchy drop: {args.top} and {args.partition}, {SUPPLY} V, limit {LIMIT_PCT}% a rail at {SCALE} times")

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
        print(f"{'PASS' if passed else 'FAIL'}  {rail}: top's worst {top_worst:.3f} mV and partition's own "
              f"{own:.3f} mV, together {bound:.3f} mV, {bound * SCALE:.3f} mV = {pct:.3f}% at {SCALE} times")
        print(f"      {rail}: the top drops {at_pins[worst_instance]:.3f} mV at the node where its solver joins "
              f"{worst_instance}, {(at_pins[worst_instance] + own) * SCALE:.3f} mV with the partition's own at "
              f"{SCALE} times")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
