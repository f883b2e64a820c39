#!/usr/bin/env python3
# Layout flow gate

import argparse
import fnmatch
import os
import sys

from pending_list import read_pending

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["place", "cts", "global", "route", "eco"]
ROUTED_STAGES = ["route", "eco"]
COUNTS = [
    ("unconstrained_endpoints", "no unconstrained endpoint"),
    ("unmatched_constraints", "no constraint that matches nothing"),
    ("illegal_macros", "no illegal macro"),
    ("open_supply_pins", "no unconnected supply pin"),
    ("grid_faults/VDD", "VDD grid connected"),
    ("grid_faults/VSS", "VSS grid connected"),
]
ROUTED_COUNTS = [
    ("unrouted_nets", "no unrouted net"),
    ("wiring_faults", "no open or dangling wire"),
]
WINDOW_LEVELS = ["rxbf_top"]


def read_checks(path):
    items = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                items[fields[0]] = fields[1]
    return items


def pending(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


# Read each stage's checks
# A report older than an earlier stage's was left by a run that failed since,
# so it is left out.
def stage_reports(folder):
    found = {}
    latest = 0.0
    for stage in STAGES:
        path = os.path.join(folder, stage + "_checks.rpt")
        if not os.path.exists(path):
            continue
        stamp = os.path.getmtime(path)
        if stamp < latest:
            print("note  %s is older than the stage before it and is left out" % path)
            continue
        latest = stamp
        found[stage] = read_checks(path)
    return found


class Gate:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print("%s  %-52s %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            self.failed += 1


# Judge the clock windows of a stage, held as value:low:high
# The clock tree stage's are read from its own report whatever stage was
# reached, and the ECO stage's where it has run.
def judge_windows(gate, design, checks, stage="cts", required=True):
    windows = sorted(key for key in (checks or {}) if key.startswith("window/"))
    if design in WINDOW_LEVELS and not windows and (required or checks is not None):
        gate.item("%s clock windows reported at %s" % (design, stage), False,
                  "none in the %s report" % stage if checks is not None else "no %s report" % stage)
    for key in windows:
        name = "%s %s%s" % (design, "" if stage == "cts" else stage + " ", key[len("window/"):])
        try:
            value, low, high = (float(field) for field in checks[key].split(":"))
        except ValueError:
            gate.item(name, False, "unreadable: %s" % checks[key])
            continue
        gate.item(name, low <= value <= high, "%.3f ns, window %.2f to %.2f ns" % (value, low, high))


def judge_level(gate, folder, keys):
    reports = stage_reports(folder)
    design = os.path.basename(os.path.normpath(folder))
    if not reports:
        gate.item("%s reached routing" % design, False, "no stage reports in %s" % folder)
        return
    last = [stage for stage in STAGES if stage in reports][-1]
    checks = reports[last]
    design = checks.get("level", design)
    gate.item("%s reached the ECO stage" % design, last == "eco", "last stage %s" % last)
    print("      %s: figures of the %s stage" % (design, last))

    for key, label in COUNTS + (ROUTED_COUNTS if last in ROUTED_STAGES else []):
        value = checks.get(key)
        gate.item("%s %s" % (design, label), value == "0", "%s = %s" % (key, value if value is not None else "missing"))

    # Count router violations only after detailed routing
    if last in ROUTED_STAGES:
        value = checks.get("drc_violations")
        listed = pending(keys, "%s:flow:drc" % design)
        gate.item("%s no router DRC violation" % design, value == "0" or (value is not None and listed),
                  "%s%s" % (value if value is not None else "missing", ", pending" if listed and value != "0" else ""))

    judge_windows(gate, design, reports.get("cts"))
    judge_windows(gate, design, reports.get("eco"), "eco", required=False)

    # Judge slack at every corner, unless the pending list holds it
    corners = sorted({key.split("/", 1)[1] for key in checks if key.startswith("setup_slack/")})
    if not corners:
        gate.item("%s slack reported" % design, False, "no corner in the %s report" % last)
    for corner in corners:
        for side in ("setup", "hold"):
            value = checks.get("%s_slack/%s" % (side, corner))
            key = "%s:slack:%s/func/%s" % (design, side, corner)
            listed = pending(keys, key)
            try:
                slack = float(value)
            except (TypeError, ValueError):
                gate.item("%s %s slack at %s" % (design, side, corner), False, "unreadable: %s" % value)
                continue
            text = "%.3f ns, tns %s" % (slack, checks.get("%s_tns/%s" % (side, corner), "?"))
            if slack < 0 and listed:
                text += ", pending as %s" % key
            gate.item("%s %s slack at %s" % (design, side, corner), slack >= 0 or listed, text)


def main():
    parser = argparse.ArgumentParser(description="Gate on the layout stages' checks")
    parser.add_argument("levels", nargs="+", help="level folders under the layout folder")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    keys = read_pending(args.pending)
    print("flow gate: %d pending rows from %s" % (len(keys), args.pending))
    gate = Gate()
    for folder in args.levels:
        print("%s:" % folder)
        judge_level(gate, folder, keys)
    print("%d failed" % gate.failed)
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
