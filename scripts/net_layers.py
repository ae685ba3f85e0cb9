"""Metal and via layers that the routing of the listed nets uses in a DEF, one a line.
Fails when a listed net is missing from the DEF or has no routing."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()
    wanted = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not wanted:
        sys.exit(f"{args.nets}: no nets")
    text = Path(args.def_file).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{args.def_file}: no NETS section")
    routing = {}
    for statement in section.group(1).split(";\n"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            routing[words[1].replace("\\", "")] = statement
    metals, vias = set(), set()
    failures = []
    for name in wanted:
        statement = routing.get(name.replace("\\", ""))
        if statement is None:
            failures.append(f"{name}: not in the DEF")
            continue
        pieces = re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]
        if not pieces:
            failures.append(f"{name}: not routed")
        for piece in pieces:
            words = piece.split()
            metals.add(words[0])
            for word in words[1:]:
                if re.match(r"^(VIA|via)", word):
                    vias.add(word)
    if failures:
        sys.exit("; ".join(failures))
    for metal in sorted(metals):
        print(f"metal {metal}")
    for via in sorted(vias):
        print(f"via {via}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
