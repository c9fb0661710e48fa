#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top module turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # MODULE HEADER
    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: module {args.top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # DECLARATIONS
    # The body of the top module ends at its first endmodule, and only declarations there change.
    body_end = text.find("endmodule", header.start())
    body = text[header.start():body_end]
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")
    text = text[:header.start()] + body + text[body_end:]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
