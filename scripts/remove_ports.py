#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port name, once for each port")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # TOP MODULE
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no endmodule")

    # PORT LIST
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    new_header = header.group(0)[: header.start(1) - header.start(0)] + ",\n    ".join(kept) + ");"

    # DECLARATIONS
    # An output becomes a wire of the same width, so that the cells that drove it stay connected.
    body = text[header.end():end]
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: expected one output declaration of {port}, found {count}")
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        declarations = duplicate.findall(body)
        if len(declarations) > 1:
            body = duplicate.sub("", body, count=len(declarations) - 1)

    with open(args.output, "w") as output:
        output.write(text[: header.start()] + new_header + body + text[end:])
    print(f"remove_ports: {', '.join(args.port)} taken off {args.top}, written to {args.output}")


if __name__ == "__main__":
    main()
