#!/usr/bin/env python3
"""Sum the sign-off power check's instance table by unit and by cell kind."""

import argparse
import collections
import csv
import json
import os
import sys

KINDS = ("registers", "clock tree", "clock gates", "combinational", "SRAMs")

# units are the top's instances, and the intake is split into its own.
# Synthesis keeps register names only, so most combinational cells and the
# clock tree have flat names and count apart.
SPLIT_UNITS = ("u_intake",)
FLAT = "flat names"


def read_groups(path):
    sequential = set()
    clock = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                if words[1] == "sequential":
                    sequential.add(words[2])
                elif words[1] == "clock":
                    clock.add(words[2])
                else:
                    raise ValueError(f"{path}: unknown group {words[1]}")
    if not sequential or not clock:
        raise ValueError(f"{path}: no sequential or clock group")
    return sequential, clock


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return FLAT
    head = parts[0].split("[")[0]
    if head in SPLIT_UNITS and len(parts) > 2:
        return head + "." + parts[1].split("[")[0]
    return head


def kind_of(instance, cell, sequential, clock):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance in sequential:
        return "registers"
    if instance in clock:
        return "clock tree"
    return "combinational"


def read_power(folder):
    sequential, clock = read_groups(os.path.join(folder, "clocks.log"))
    total = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    flops = collections.Counter()
    rows = 0
    with open(os.path.join(folder, "instances.tsv")) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{folder}: unexpected columns {header}")
        for row in reader:
            if len(row) != 6:
                raise ValueError(f"{folder}: unparsed row {row}")
            instance, cell = row[0], row[1]
            leak, power = float(row[4]), float(row[5])
            kind = kind_of(instance, cell, sequential, clock)
            unit = unit_of(instance)
            for key in ((unit, kind), (unit, None), (None, kind), (None, None)):
                total[key] += power * 1e3
                leakage[key] += leak * 1e3
            if kind == "registers":
                flops[unit] += 1
            rows += 1
    if rows == 0:
        raise ValueError(f"{folder}: empty instance table")
    return total, leakage, flops


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("power", nargs="+", help="power folders of sign-off runs (instances.tsv, clocks.log)")
    parser.add_argument("--labels", nargs="+", help="a column label for each folder")
    args = parser.parse_args()
    labels = args.labels or [os.path.basename(os.path.dirname(os.path.abspath(folder))) for folder in args.power]
    if len(labels) != len(args.power):
        print("power_table: one label a folder")
        return 2

    try:
        runs = [read_power(folder) for folder in args.power]
    except (OSError, ValueError) as error:
        print(f"power_table: {error}")
        return 2

    units = sorted({key[0] for total, _, _ in runs for key in total if key[0] is not None},
                   key=lambda unit: -runs[0][0].get((unit, None), 0.0))
    header = ["unit"]
    for label in labels:
        header += [f"{label} flops", f"{label} mW", f"{label} leakage"]
    if len(runs) == 2:
        header.append("change mW")
    rows = []
    for unit in units + [None]:
        row = [unit or "all"]
        for total, leakage, flops in runs:
            row += [sum(flops.values()) if unit is None else flops.get(unit, 0),
                    f"{total.get((unit, None), 0.0):.3f}", f"{leakage.get((unit, None), 0.0):.3f}"]
        if len(runs) == 2:
            row.append(f"{runs[1][0].get((unit, None), 0.0) - runs[0][0].get((unit, None), 0.0):+.3f}")
        rows.append(row)
    print("power by unit (mW, leakage within)")
    print()
    print(table(header, rows))
    print()

    header = ["kind"]
    for label in labels:
        header += [f"{label} mW", f"{label} leakage"]
    if len(runs) == 2:
        header.append("change mW")
    rows = []
    for kind in list(KINDS) + [None]:
        row = [kind or "all"]
        for total, leakage, _ in runs:
            row += [f"{total.get((None, kind), 0.0):.3f}", f"{leakage.get((None, kind), 0.0):.3f}"]
        if len(runs) == 2:
            row.append(f"{runs[1][0].get((None, kind), 0.0) - runs[0][0].get((None, kind), 0.0):+.3f}")
        rows.append(row)
    print("power by cell kind (mW, leakage within)")
    print()
    print(table(header, rows))

    # the check's total adds the specification's fixed SRAM figures
    print()
    for label, folder in zip(labels, args.power):
        report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
        try:
            with open(report) as source:
                figures = json.load(source)["figures"]
            print(f"{label}: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f} ({report})")
        except (OSError, KeyError, ValueError) as error:
            print(f"{label}: no power figures in {report} ({error})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
