#!/usr/bin/env python3
"""Write a copy of an RTL file with single-line edits, for mutant and broken-design runs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"),
                        help="replace the one occurrence of OLD on line LINE by NEW")
    parser.add_argument("--rename", nargs=2, metavar=("MODULE", "NEW_NAME"),
                        help="rename the module that the file declares")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # An edit whose text has moved fails, so that a changed RTL file never
    # gives a copy with a different edit.
    for number, old, new in args.edit:
        index = int(number) - 1
        if index < 0 or index >= len(lines) or lines[index].count(old) != 1:
            sys.exit(f"rtl_copy: line {number} of {args.source} does not hold '{old}' exactly once")
        lines[index] = lines[index].replace(old, new)
        print(f"rtl_copy: {args.source}:{number}: {lines[index].strip()}")

    text = "\n".join(lines)
    if args.rename:
        module, new_name = args.rename
        text, count = re.subn(r"^module\s+" + re.escape(module) + r"\b", f"module {new_name}", text, flags=re.M)
        if count != 1:
            sys.exit(f"rtl_copy: {args.source} does not declare module {module} once")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
