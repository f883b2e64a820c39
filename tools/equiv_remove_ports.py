#!/usr/bin/env python3
"""Scan outputs off a copy of a gate netlist, for equivalence checking."""

import re
import sys


def remove_ports(text, top, ports):
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("equiv_remove_ports: no module %s" % top)
    header_end = match.end()
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit("equiv_remove_ports: %s has none of %s" % (top, " ".join(ports)))
    body_end = text.find("endmodule", header_end)
    body = text[header_end:body_end]

    # Turn each removed output into a plain wire so that its drivers stay
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if port in names and count != 1:
            sys.exit("equiv_remove_ports: no output declaration of %s" % port)

    header = text[:match.start()] + "module %s (%s);" % (top, ",\n    ".join(kept))
    return header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: equiv_remove_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, ports))
    print("equiv: %s written without %s" % (target, " ".join(ports)))


if __name__ == "__main__":
    main()
