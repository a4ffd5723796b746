#!/usr/bin/env python3
"""Count the threshold voltages of the standard cells in a DEF or gate netlist, and hold the SLVT share to a limit."""

import argparse
import re
import sys

LIMIT_PERCENT = 32.0

# taps, fill, decaps and macros are not counted
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def def_masters(path):
    masters = []
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, {declared} declared")
    return masters


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as source:
        text = source.read()
    for match in instance.finditer(text):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.append(match.group(1))
    if not masters:
        raise ValueError("no instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="a DEF, or a netlist ending in .v")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of counted cells")
    args = parser.parse_args()

    try:
        masters = netlist_masters(args.layout) if args.layout.endswith(".v") else def_masters(args.layout)
    except (OSError, ValueError) as error:
        print(f"check_slvt: {error}")
        return 2

    counts = {"L": 0, "SL": 0, "R": 0}
    skipped = 0
    for master in masters:
        match = THRESHOLD.search(master)
        if not match or PHYSICAL.match(master):
            skipped += 1
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("check_slvt: no standard cells counted")
        return 2
    share = 100.0 * counts["SL"] / total

    for name, key in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        print(f"{name + ' cells':<11} {counts[key]:<7} {100.0 * counts[key] / total:6.2f}%")
    print(f"not counted {skipped} (macros and physical-only cells)")
    print(f"SLVT share  {share:.2f}% of {total}, limit {args.limit:g}%")
    passed = share <= args.limit
    print("check_slvt: " + ("PASS" if passed else "FAIL") + f" {args.layout}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
