#!/usr/bin/env python3
"""Compare the top's clock tree on the shipped partition view with a trial view."""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            continue
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"clock trial: unparsed line in {path}: {line.rstrip()}")
    if not figures:
        sys.exit(f"clock trial: no figures in {path}")
    return figures


def read_overflow(path):
    for line in open(path):
        match = re.match(r"overflow_gcells\s+(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit(f"clock trial: no overflow_gcells in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="figures on the shipped view")
    parser.add_argument("--trial", required=True, help="figures on the trial view")
    parser.add_argument("--base-global", required=True, help="global-route checks on the shipped view")
    parser.add_argument("--trial-global", required=True, help="global-route checks on the trial view")
    parser.add_argument("--view-insertion", type=float, required=True, help="insertion added to the trial view")
    parser.add_argument("--limit", type=float, default=0.1)
    parser.add_argument("--overflow-limit", type=float, default=20)
    args = parser.parse_args()
    base = read_figures(args.base)
    trial = read_figures(args.trial)
    failed = 0

    print(f"{'figure':28s} {'shipped':>9s} {'trial':>9s} {'moved':>9s}")
    for key in sorted(base):
        if key not in trial:
            print(f"FAIL  {key} missing from the trial")
            failed += 1
            continue
        print(f"{key:28s} {base[key]:9.3f} {trial[key]:9.3f} {trial[key] - base[key]:+9.3f}")

    # Judge the moves at the slow corner
    # The view's own insertion moves the partitions' registers, and so the
    # insertion, by exactly that much; the tree's share is what lies beyond.
    for key, allowance in (("insertion/slow", args.view_insertion), ("hierarchy_skew/slow", 0.0),
                           ("top_skew/slow", 0.0)):
        if key not in base or key not in trial:
            print(f"FAIL  {key} not measured")
            failed += 1
            continue
        moved = trial[key] - base[key]
        beyond = moved - allowance
        verdict = "PASS" if abs(beyond) <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {key} moved {moved:+.3f} ns, {beyond:+.3f} ns beyond the view's own change, "
              f"limit {args.limit:.2f} ns")
    base_overflow = read_overflow(args.base_global)
    trial_overflow = read_overflow(args.trial_global)
    for name, value in (("shipped", base_overflow), ("trial", trial_overflow)):
        verdict = "PASS" if value <= args.overflow_limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  global route on the {name} view: {value:.0f} gcells over capacity, "
              f"limit {args.overflow_limit:.0f}")
    print("clock trial: " + ("every item passed" if not failed else f"{failed} items failed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
