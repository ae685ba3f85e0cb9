"""Copy a flat Verilog netlist with some output ports turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    for port in args.port:
        ports = [name.strip() for name in header.group(1).split(",")]
        if port not in ports:
            sys.exit(f"remove_ports: {args.netlist} has no port {port}")
        ports.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.MULTILINE)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        if not count:
            sys.exit(f"remove_ports: {port} is not declared as an output")
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
