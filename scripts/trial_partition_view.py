#!/usr/bin/env python3
"""Trial partition view: a copy of a timing view with a heavier clk pin and a longer clock insertion."""

import argparse
import re
import sys


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def shift_values(block, offset):
    def shift_list(match):
        numbers = [float(value) + offset for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in numbers) + '")'
    changed, count = re.subn(r'values\("([^"]+)"\)', shift_list, block)
    return changed, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--capacitance-factor", type=float, default=1.3)
    parser.add_argument("--insertion", type=float, default=0.1)
    args = parser.parse_args()
    text = open(args.liberty).read()

    # Scale the clock pin's capacitance
    pin_start = text.find(f'pin("{args.clock}")')
    if pin_start < 0:
        sys.exit(f"trial view: no pin {args.clock} in {args.liberty}")
    pin_end = matching_brace(text, text.index("{", pin_start))
    header_end = text.find("timing()", pin_start, pin_end)
    header = text[pin_start:header_end if header_end > 0 else pin_end]

    def scale(match):
        values = [float(value) * args.capacitance_factor for value in match.group(2).split(",")]
        return match.group(1) + ", ".join(f"{value:.6f}" for value in values) + match.group(3)
    scaled, count = re.subn(r"((?:rise_|fall_)?capacitance(?:_range)?\s*[:(]\s*)([0-9.eE+-]+(?:\s*,\s*[0-9.eE+-]+)*)(\s*\)?;)",
                            scale, header)
    if count < 3:
        sys.exit(f"trial view: found {count} capacitance entries on {args.clock}, expected at least 3")
    text = text[:pin_start] + scaled + text[pin_start + len(header):]
    print(f"trial view: {args.clock} capacitance scaled by {args.capacitance_factor} in {count} entries")


    # Move every arc of the clock by the extra insertion
    # Clock tree paths and clock-to-output arcs get later, setup constraints
    # shorter and hold constraints longer.
    offsets = {"min_clock_tree_path": 1, "max_clock_tree_path": 1, "rising_edge": 1, "falling_edge": 1,
               "setup_rising": -1, "hold_rising": 1, "recovery_rising": -1, "removal_rising": 1}
    counts = {}
    position = 0
    pieces = []
    for match in re.finditer(r"timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = matching_brace(text, match.end() - 1)
        block = text[match.start():end + 1]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", block)
        tree_path = kind and kind.group(1).endswith("clock_tree_path")
        if kind and kind.group(1) in offsets and (tree_path or (related and related.group(1) == args.clock)):
            block, changed = shift_values(block, offsets[kind.group(1)] * args.insertion)
            counts[kind.group(1)] = counts.get(kind.group(1), 0) + 1
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = end + 1
    pieces.append(text[position:])
    text = "".join(pieces)
    for kind in ("max_clock_tree_path", "min_clock_tree_path", "rising_edge", "setup_rising", "hold_rising"):
        if not counts.get(kind):
            sys.exit(f"trial view: no {kind} arc of {args.clock} in {args.liberty}")
    print("trial view: arcs moved by {:+.3f} ns: {}".format(
        args.insertion, ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))))
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
