#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist with some output ports turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to take off the top")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"no module {args.top} in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print(f"{args.netlist}: module {args.top} has no port " + " ".join(missing))
        return 1
    kept = [port for port in ports if port not in args.port]
    body_start = header.end()
    body = text[body_start:]

    # the declaration stays as a wire, so that its drivers and loads stay connected
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            print(f"{args.netlist}: no output declaration of {port}")
            return 1

    with open(args.output, "w") as out:
        out.write(text[:header.start()])
        out.write(f"module {args.top} (" + ",\n    ".join(kept) + ");")
        out.write(body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
