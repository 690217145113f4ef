#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with outputs of its top module turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output to drop, whole bus")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # TOP MODULE
    start = re.search(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    ports = [name.strip() for name in text[start.end():header_end].split(",")]

    # PORT LIST
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        ports.remove(port)
    header = text[:start.end()] + ",\n    ".join(ports)

    # DECLARATIONS
    # The net stays as a wire, so the cells that drive it keep their connection.
    body = text[header_end:body_end]
    for port in args.port:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + port.replace("\\", "\\\\") + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {args.top}")

    with open(args.output, "w") as target:
        target.write(header + body + text[body_end:])


if __name__ == "__main__":
    main()
