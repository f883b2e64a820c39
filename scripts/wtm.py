#!/usr/bin/env python3
"""Weighted transition metric of scan patterns."""

import argparse
import sys
from collections import defaultdict


class PatternError(Exception):
    pass


def wtm(bits):
    """Sum of (m - i) over every i from 1 to m - 1 where b_i differs from b_(i+1), b_1 scanned in first."""
    length = len(bits)
    return sum(length - i for i in range(1, length) if bits[i - 1] != bits[i])


def wtm_max(length):
    return length * (length - 1) // 2


def read_patterns(path):
    chains = []
    with open(path) as patterns:
        for number, line in enumerate(patterns, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 4 or not all(word.isdigit() for word in words[1:]):
                    raise PatternError(f"{path}:{number}: a chain line is 'chain BIT LENGTH CYCLES'")
                bit, length, cycles = (int(word) for word in words[1:])
                if length < 2:
                    raise PatternError(f"{path}:{number}: chain {bit} has {length} flops, too few to shift a transition")
                chains.append({"bit": bit, "length": length, "vectors": []})
            elif words[0] == "vector":
                if not chains:
                    raise PatternError(f"{path}:{number}: a vector before any chain")
                if len(words) != 3:
                    raise PatternError(f"{path}:{number}: a vector line is 'vector KIND BITS'")
                kind, bits = words[1], words[2]
                chain = chains[-1]
                if set(bits) - {"0", "1"}:
                    raise PatternError(f"{path}:{number}: vector {kind} holds characters other than 0 and 1")
                if len(bits) != chain["length"]:
                    raise PatternError(f"{path}:{number}: vector {kind} has {len(bits)} bits for chain "
                                       f"{chain['bit']} of {chain['length']}")
                chain["vectors"].append((kind, bits))
            else:
                raise PatternError(f"{path}:{number}: unknown line '{words[0]}'")
    if not chains:
        raise PatternError(f"{path}: no chains")
    for chain in chains:
        if not chain["vectors"]:
            raise PatternError(f"{path}: chain {chain['bit']} has no vectors")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", nargs="+", help="pattern files of the shift test")
    args = parser.parse_args()

    for path in args.patterns:
        try:
            chains = read_patterns(path)
        except (OSError, PatternError) as error:
            print(f"wtm: {error}", file=sys.stderr)
            return 1

        # Sum each chain's vectors, and each kind of vector over all chains
        print(f"{path}")
        print(f"{'chain':>5} {'flops':>6} {'vectors':>7} {'WTM':>12} {'maximum':>12} {'normalized':>10}")
        total = 0
        total_max = 0
        by_kind = defaultdict(lambda: [0, 0])
        for chain in chains:
            chain_wtm = 0
            for kind, bits in chain["vectors"]:
                value = wtm(bits)
                chain_wtm += value
                by_kind[kind][0] += value
                by_kind[kind][1] += wtm_max(len(bits))
            chain_max = wtm_max(chain["length"]) * len(chain["vectors"])
            total += chain_wtm
            total_max += chain_max
            print(f"{chain['bit']:>5} {chain['length']:>6} {len(chain['vectors']):>7} {chain_wtm:>12} {chain_max:>12} "
                  f"{chain_wtm / chain_max:>10.4f}")
        print(f"{'total':>5} {sum(c['length'] for c in chains):>6} {sum(len(c['vectors']) for c in chains):>7} "
              f"{total:>12} {total_max:>12} {total / total_max:>10.4f}")
        print()
        print(f"{'vectors':>14} {'WTM':>12} {'maximum':>12} {'normalized':>10}")
        for kind, (value, maximum) in by_kind.items():
            print(f"{kind:>14} {value:>12} {maximum:>12} {value / maximum:>10.4f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
