#!/usr/bin/env python3
"""Top parasitics with the clock wire to one partition copy made slow."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: slow_clock_wire.py SPEF OUT INSTANCE FACTOR")
    source, target, instance, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        lines = handle.readlines()

    # Find the instance's code in the name map, and the net that reaches its clk pin
    codes = [line.split()[0] for line in lines if re.match(r"\*\d+ %s$" % re.escape(instance), line.strip())]
    names = [instance] + codes
    pins = {"%s:clk" % name for name in names}
    start = None
    net = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif start is not None and line.startswith("*I ") and line.split()[1] in pins:
            net = start
            break
    if net is None:
        sys.exit("slow_clock_wire: no net reaches %s/clk in %s" % (instance, source))

    # Scale every resistor of that net
    scaled = 0
    in_res = False
    for index in range(net, len(lines)):
        line = lines[index]
        if line.startswith("*END"):
            break
        if line.startswith("*RES"):
            in_res = True
            continue
        if in_res:
            fields = line.split()
            fields[3] = "%g" % (float(fields[3]) * factor)
            lines[index] = " ".join(fields) + "\n"
            scaled += 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print("slow_clock_wire: %s has the %d resistors of %s times %g in %s" %
          (target, scaled, lines[net].split()[1], factor, instance + "/clk"))


if __name__ == "__main__":
    main()
