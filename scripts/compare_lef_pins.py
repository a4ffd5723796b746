#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one macro: names, direction, use
and every port shape. Either side may be a pin record (JSON) written by
--write-record from an abstract. Exits 1 on any difference."""

import argparse
import json
import re
import sys


def lef_pins(path):
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: more than one macro")
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}:{number}: unparsed RECT")
                pins[pin]["shapes"].append((layer, tuple(numbers)))
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {words[0]} in a pin is not compared")
    if macro is None or not pins:
        raise ValueError(f"{path}: no macro or no pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, pins


def record_pins(path):
    with open(path) as source:
        record = json.load(source)
    pins = {}
    for name, entry in record["pins"].items():
        shapes = sorted((layer, tuple(box)) for layer, box in entry["shapes"])
        pins[name] = {"direction": entry["direction"], "use": entry["use"], "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return record["macro"], pins


def read_pins(path):
    if path.endswith(".json"):
        return record_pins(path)
    return lef_pins(path)


def write_record(lef, output, source):
    macro, pins = lef_pins(lef)
    record = {
        "generated_by": "scripts/compare_lef_pins.py --write-record",
        "source": source,
        "macro": macro,
        "pins": {name: {"direction": entry["direction"], "use": entry["use"],
                        "shapes": [[layer, list(box)] for layer, box in entry["shapes"]]}
                 for name, entry in sorted(pins.items())},
    }
    with open(output, "w") as target:
        json.dump(record, target, indent=1)
        target.write("\n")
    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"lef_pins: {len(pins)} pins and {shapes} port shapes of {macro} written to {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract or pin record")
    parser.add_argument("candidate", nargs="?", help="LEF abstract or pin record")
    parser.add_argument("--write-record", metavar="JSON", help="write the reference abstract's pins to JSON")
    parser.add_argument("--source", default="", help="the build the abstract came from, kept in the record")
    args = parser.parse_args()
    if args.write_record:
        return write_record(args.reference, args.write_record, args.source)
    if args.candidate is None:
        parser.error("a candidate abstract is needed")
    try:
        ref_macro, ref = read_pins(args.reference)
        new_macro, new = read_pins(args.candidate)
    except (OSError, ValueError, KeyError) as error:
        print(f"lef_pins: FAIL: {error}")
        return 1
    problems = []
    if ref_macro != new_macro:
        problems.append(f"macro {ref_macro} against {new_macro}")
    for name in sorted(set(ref) | set(new)):
        if name not in new:
            problems.append(f"pin {name} missing")
        elif name not in ref:
            problems.append(f"pin {name} added")
        elif ref[name] != new[name]:
            problems.append(f"pin {name} differs")
    if problems:
        for problem in problems[:20]:
            print(f"lef_pins: {problem}")
        print(f"lef_pins: FAIL: {len(problems)} differences between {args.reference} and {args.candidate}")
        return 1
    shapes = sum(len(entry["shapes"]) for entry in ref.values())
    print(f"lef_pins: PASS: {len(ref)} pins and {shapes} port shapes of {ref_macro} equal in "
          f"{args.reference} and {args.candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
