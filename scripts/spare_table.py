"""The spare-cell table of a spare stage (its spares.csv) as plain text, with a total row.

Fails on a table without clusters, a row whose counts are not whole numbers, or a cluster
whose cells lie farther from its centre than --spread um."""

import argparse
import csv
import sys

from text_table import table

FIXED = ["cluster", "planned_x_um", "planned_y_um", "centre_x_um", "centre_y_um", "farthest_um"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    parser.add_argument("--spread", type=float, required=True, help="largest distance of a cell from its centre, um")
    args = parser.parse_args()
    with open(args.csv, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or rows[0][: len(FIXED)] != FIXED or rows[0][-1] != "reason":
        sys.exit(f"{args.csv}: not a spare table")
    header = rows[0]
    functions = header[len(FIXED):-1]
    totals = [0] * len(functions)
    out = []
    failed = []
    for row in rows[1:]:
        if len(row) != len(header):
            sys.exit(f"{args.csv}: row {row[:1]} has {len(row)} fields, not {len(header)}")
        try:
            counts = [int(value) for value in row[len(FIXED):-1]]
            spread = float(row[5])
        except ValueError:
            sys.exit(f"{args.csv}: row {row[:1]} does not parse")
        if spread > args.spread:
            failed.append(f"{row[0]} spreads {spread} um")
        totals = [a + b for a, b in zip(totals, counts)]
        out.append([row[0], f"{row[1]}, {row[2]}", f"{row[3]}, {row[4]}", row[5]] + counts + [sum(counts), row[-1]])
    out.append(["all", "", "", ""] + totals + [sum(totals), f"{len(rows) - 1} clusters"])
    print("\n".join(table(["cluster", "planned um", "placed centre um", "spread um"] + functions + ["cells", "reason"], out)))
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
