"""Cells of the ECO's DEF that the release's DEF lacks, fill aside, one name a line."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        release = components(args.release)
        eco = components(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco_added_cells: {error}", file=sys.stderr)
        return 1
    added = sorted(name for name, master in eco.items() if name not in release and not FILL.match(master))
    if not added:
        print("eco_added_cells: the ECO's DEF adds no cell", file=sys.stderr)
        return 1
    Path(args.out).write_text("".join(name + "\n" for name in added))
    print(f"eco_added_cells: {len(added)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
