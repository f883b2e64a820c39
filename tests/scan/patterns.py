#!/usr/bin/env python3
"""Scan shift patterns from the chain reports."""

import argparse
import re
import sys

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s")
PARTITIONS = 4
PARTITION_CHAINS = 4


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("Order"):
                break
            match = ROW.match(line)
            if match:
                bit, clock, length, falling, cycles = match.groups()
                chains[int(bit)] = (clock, int(length), int(cycles))
    if not chains:
        sys.exit(f"patterns: no chains in {path}")
    return chains


def lfsr_bits(seed, count):
    # 16-bit Fibonacci LFSR, x^16 + x^14 + x^13 + x^11 + 1
    state = seed & 0xFFFF or 0xACE1
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return "".join(str(bit) for bit in bits)


def vectors(bit, length):
    half = length // 2
    return [
        ("random", lfsr_bits(0x1000 + 97 * bit, length)),
        ("zeros", "0" * length),
        ("ones", "1" * length),
        ("runs", "0" * half + "1" * (length - half)),
        ("alternate", ("01" * length)[:length]),
        ("random", lfsr_bits(0x2000 + 89 * bit, length)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's chain report")
    parser.add_argument("--top", help="the top's chain report; its patterns then cover the partitions' chains too")
    parser.add_argument("--out", required=True, help="pattern file to write")
    args = parser.parse_args()

    # Number the chains by scan port bit
    partition = read_report(args.partition)
    if args.top:
        chains = {}
        for index in range(PARTITIONS):
            for bit, chain in partition.items():
                chains[PARTITION_CHAINS * index + bit] = chain
        chains.update(read_report(args.top))
    else:
        chains = partition

    # Write each chain's vectors, first bit scanned in first
    with open(args.out, "w") as out:
        out.write("# chain BIT LENGTH CYCLES, then its vectors as KIND BITS, the first bit scanned in first\n")
        for bit in sorted(chains):
            clock, length, cycles = chains[bit]
            out.write(f"chain {bit} {length} {cycles}\n")
            for kind, bits in vectors(bit, length):
                out.write(f"vector {kind} {bits}\n")
    print(f"patterns: {len(chains)} chains, longest {max(c[1] for c in chains.values())} flops, written to {args.out}")


if __name__ == "__main__":
    main()
