#!/usr/bin/env python3
"""Parasitics cut short after their first net, as an interrupted export leaves them."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cut_spef.py SPEF OUT")
    source, target = sys.argv[1:]
    kept = 0
    in_net = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            kept += 1
            if line.startswith("*D_NET"):
                in_net = True
            elif in_net and line.startswith("*END"):
                break
    print("cut_spef: %s keeps the first net of %s (%d lines)" % (target, source, kept))


if __name__ == "__main__":
    main()
