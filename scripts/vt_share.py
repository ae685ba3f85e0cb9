#!/usr/bin/env python3
"""Hold the SLVT share of the standard cells in a netlist or DEF to the specification's limit of 28%."""

import argparse
import sys
from collections import Counter

from netlist_cells import ParseError, def_masters, flavor, is_physical, netlist_masters

SLVT_LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    path = args.netlist or args.def_file
    try:
        masters = netlist_masters(path) if args.netlist else def_masters(path)[0]
    except (OSError, ParseError) as error:
        print(f"CHECK FAIL vt_share: {error}")
        return 1

    counts = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        if is_physical(master):
            physical += count
        elif flavor(master):
            counts[flavor(master)] += count
        else:
            others[master] += count
    cells = sum(counts.values())
    if cells == 0:
        print(f"CHECK FAIL vt_share: no standard cell in {path}")
        return 1

    shares = {name: 100.0 * counts[name] / cells for name in ("LVT", "RVT", "SLVT")}
    other_text = ", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "none"
    print(f"vt_share: {path}: {cells} standard cells; LVT {counts['LVT']} ({shares['LVT']:.1f}%), "
          f"RVT {counts['RVT']} ({shares['RVT']:.1f}%), SLVT {counts['SLVT']} ({shares['SLVT']:.1f}%); "
          f"not counted: {physical} tap, fill and decap cells; others: {other_text}")
    verdict = "PASS" if shares["SLVT"] <= args.limit else "FAIL"
    print(f"CHECK {verdict} vt_share: SLVT {shares['SLVT']:.1f}% of {cells} cells, limit {args.limit:.0f}% "
          f"(LVT {shares['LVT']:.1f}%, RVT {shares['RVT']:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
