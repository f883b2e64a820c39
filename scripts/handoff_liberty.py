#!/usr/bin/env python3
"""Top timing view from the models of one mode and corner."""

import argparse
import re
import sys

CLOCKED = ("rising_edge", "falling_edge")
CHECKS = ("setup_", "hold_", "recovery_", "removal_")
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
EARLY_MARK = "\n        sdf_cond : \"1'b1\";"


def closing_brace(text, start):
    """Index just past the brace that closes the one opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_pins(text):
    """Each pin's direction and timing groups, as {pin: (direction, [(start, end, key)])}.

    A group's key is its related pin, its timing type and whether it holds the early times.
    """
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        end = closing_brace(text, match.start())
        direction = re.match(r"\s*direction\s*:\s*(\w+)", text[match.end():end])
        groups = []
        for group in re.finditer(r"^\s*timing\(\)\s*\{", text[match.end():end], re.M):
            start = match.end() + group.start()
            stop = closing_brace(text, start)
            body = text[start:stop]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational",
                   "sdf_cond" in body)
            groups.append((start, stop, key))
        pins[match.group(1)] = (direction.group(1) if direction else None, groups)
    return pins


def read_templates(text):
    """Each table template's definition by name."""
    templates = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.M):
        templates[match.group(1)] = text[match.start():closing_brace(text, match.start())]
    return templates


def shifted(body, tables, amount):
    """A timing group with the values of the given tables moved by an amount."""
    def move(match):
        numbers = re.sub(NUMBER, lambda number: f"{float(number.group(0)) + amount:.6g}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    pattern = r"(\b(?:" + "|".join(tables) + r")\(\w*\)\s*\{\s*values\()([^;]*?)(\);)"
    moved, count = re.subn(pattern, move, body, flags=re.S)
    if not count:
        raise ValueError(f"no {' or '.join(tables)} table in a timing group")
    return moved


def read_credit(path):
    """Credit of each output's worst path, as {(port, clock, check): ns}."""
    credit = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: {line.strip()!r} is not PORT CLOCK CHECK CREDIT")
            credit[tuple(fields[:3])] = float(fields[3])
    return credit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="model with the project's constraints")
    parser.add_argument("--credit", required=True, help="reconvergence credit of each output and launching clock")
    parser.add_argument("--ideal", required=True, help="model with ideal clocks")
    parser.add_argument("--bounded", default="",
                        help="inputs bounded by a maximum delay without clock latency, comma separated")
    parser.add_argument("--derates", default="1.0,1.0", help="EARLY,LATE derates that the chip puts on the arcs")
    parser.add_argument("--guard", type=float, required=True, help="ns")
    parser.add_argument("--max", required=True, help="late model to write")
    parser.add_argument("--min", required=True, help="early model to write")
    args = parser.parse_args()
    with open(args.base) as handle:
        base = handle.read()
    with open(args.ideal) as handle:
        ideal = handle.read()
    pins, ideal_pins = read_pins(base), read_pins(ideal)
    credit = read_credit(args.credit)
    derates = dict(zip(("min", "max"), (float(value) for value in args.derates.split(","))))
    if len(derates) != 2 or min(derates.values()) <= 0:
        raise ValueError(f"--derates {args.derates}: give the early and the late derate")
    bounded = [name for name in args.bounded.split(",") if name]
    for pin in bounded:
        if pin not in pins or pins[pin][0] != "input":
            raise ValueError(f"{pin} is not an input of the model")

    # Take the bounded inputs' setup checks from the ideal model, with the templates they name
    base_templates, ideal_templates = read_templates(base), read_templates(ideal)
    added = {}
    replaced = {}
    for pin in bounded:
        taken = [group for group in pins[pin][1] if group[2][1].startswith(("setup_", "recovery_"))]
        others = {group[2]: group for group in ideal_pins.get(pin, (None, []))[1]}
        for start, stop, key in taken:
            if key not in others:
                raise ValueError(f"{pin}: the ideal model has no {key[1]} arc from {key[0]}")
            other_start, other_stop, _ = others[key]
            body = ideal[other_start:other_stop]
            for name in sorted(set(re.findall(r"\b(?:rise|fall)_constraint\((\w+)\)", body))):
                if name not in ideal_templates:
                    raise ValueError(f"the ideal model has no template {name}")
                added.setdefault(name, f"ideal_{name}")
                body = re.sub(r"\b((?:rise|fall)_constraint)\(" + name + r"\)", r"\1(" + added[name] + ")", body)
            replaced[start] = body

    # Write the late and the early model, each clock-to-output arc moved by its credit and the guard
    # With the credit taken, the early arc of an output can exceed its late
    # arc, which one library can't hold, so each side goes into a library of
    # its own, which the chip reads with -max and -min. Both keep the early
    # and late groups, so that the timer can pair their arcs.
    templates = ""
    if added:
        templates = "".join("\n" + re.sub(r"lu_table_template\(\w+\)", f"lu_table_template({new})",
                                          ideal_templates[old], count=1)
                            for old, new in sorted(added.items()))
    last = max(base_templates.values(), key=base.index)
    largest = 0.0
    for side, path in (("max", args.max), ("min", args.min)):
        parts = [base[:base.index(last) + len(last)] + templates]
        cursor = base.index(last) + len(last)
        counts = {"credit": 0, "ideal": 0, "guarded": 0}
        for pin, (direction, groups) in pins.items():
            for start, stop, key in groups:
                related, kind, early = key
                body = base[start:stop]
                if start in replaced:
                    body = replaced[start]
                    counts["ideal"] += 1
                if kind.startswith(CHECKS):
                    body = shifted(body, ["rise_constraint", "fall_constraint"], args.guard)
                    counts["guarded"] += 1
                elif kind in CLOCKED:
                    check = "setup" if side == "max" else "hold"
                    if direction != "output" or (pin, related, check) not in credit:
                        raise ValueError(f"{pin}: no {check} credit from {related} for its {kind} arc")
                    twin = [group for group in groups if group[2] == (related, kind, side == "min")]
                    if len(twin) != 1:
                        raise ValueError(f"{pin}: no single {'early' if side == 'min' else 'late'} {kind} arc "
                                         f"from {related}")
                    taken = credit[(pin, related, check)] / derates[side]
                    largest = max(largest, credit[(pin, related, check)])
                    body = shifted(base[twin[0][0]:twin[0][1]], ["cell_rise", "cell_fall"],
                                   taken - args.guard if side == "min" else args.guard - taken)
                    body = re.sub(r"\n\s*sdf_cond\s*:[^;]*;", "", body)
                    if early:
                        body = re.sub(r"(timing_type\s*:\s*\w+\s*;)", lambda found: found.group(1) + EARLY_MARK,
                                      body, count=1)
                    counts["credit"] += 1
                    counts["guarded"] += 1
                parts.append(base[cursor:start])
                parts.append(body)
                cursor = stop
        parts.append(base[cursor:])
        text = "".join(parts)
        text = re.sub(r"^/\* Early times stand in the groups with an sdf_cond\. \*/\n", "", text, count=1, flags=re.M)
        name = re.search(r"^library \((\w+)\)\s*\{", text, re.M)
        if not name:
            raise ValueError(f"{args.base}: no library")
        text = (text[:name.start()] + f"/* {'Late' if side == 'max' else 'Early'} times of {name.group(1)}: read "
                f"with read_liberty -{side}. */\nlibrary ({name.group(1)}_{side}) {{" + text[name.end():])
        with open(path, "w") as handle:
            handle.write(text)
        print(f"view: {path}: {counts['credit']} clock-to-output arcs with the reconvergence credit, "
              f"{counts['ideal']} setup arcs of {len(bounded)} bounded inputs with ideal clocks, "
              f"{counts['guarded']} arcs guarded by {args.guard} ns")
    print(f"view: largest credit taken {largest:.4f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff_liberty: {error}", file=sys.stderr)
        sys.exit(1)
