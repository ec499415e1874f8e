#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"{args.netlist}: module {args.top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]

    body = text[header.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            sys.exit(f"{args.netlist}: no single output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2).replace("wire", "", 1) + port + ";", body)

    module = text[header.start():header.start(1)] + ", ".join(kept) + ");"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + module + body + text[body_end:])


if __name__ == "__main__":
    main()
