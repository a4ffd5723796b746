#!/usr/bin/env python3
"""Write the design description of release 1.1, with the patched RTL copy in place of rtl/."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of release 1.0")
    parser.add_argument("rtl_dir", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    files = []
    for name in design["files"]:
        if name.startswith("rtl/"):
            name = os.path.join(args.rtl_dir, name[len("rtl/"):])
            if not os.path.isfile(name):
                sys.exit(f"eco_design: {name} is missing from the patched copy")
        files.append(name)
    if files == design["files"]:
        sys.exit(f"eco_design: {args.design} lists no file under rtl/")
    design["files"] = files

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.output} lists {len(files)} files from {args.rtl_dir}")


if __name__ == "__main__":
    main()
