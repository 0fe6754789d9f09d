#!/usr/bin/env python3
"""Port removal from a netlist's top module"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        print(f"remove ports: no module {args.top} in {args.netlist}")
        return 1
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)

    # drop the ports from the header
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        print(f"remove ports: {args.top} has no port {', '.join(missing)}")
        return 1
    header = ",\n    ".join(name for name in names if name not in args.port)

    # turn their declarations into wires
    body = text[header_end:end]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            print(f"remove ports: no output declaration of {port}")
            return 1

    with open(args.out, "w") as out:
        out.write(text[:start.end()] + header + body + text[end:])
    print(f"remove ports: {', '.join(args.port)} removed from {args.top}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
