#!/usr/bin/env python3
"""Take output ports off the top module of a gate netlist, keeping them as wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+(\\\S+\s|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    while header and header.group(1).strip().lstrip("\\") != top:
        header = re.search(r"\bmodule\s+(\\\S+\s|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text[header.end():], re.S)
    if not header:
        raise SystemExit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(3).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(3)
    text = text[:start] + ", ".join(kept) + text[end:]

    body_end = text.find("endmodule", start)
    body = text[start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            raise SystemExit(f"remove_ports: no single output declaration of {port}")
        # a separate wire line for the port would now declare it twice
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        matches = list(duplicate.finditer(body))
        for match in reversed(matches[1:]):
            body = body[:match.start()] + body[match.end():]
    return text[:start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
