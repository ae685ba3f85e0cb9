#!/usr/bin/env python3
"""Utilization of a placed or final DEF, and the starting utilization of the synthesized cells in its core, against 66%."""

import argparse
import sys

from netlist_cells import ParseError, def_masters, flavor, is_physical, lef_sizes, netlist_masters

TARGET_PCT = 66.0
BELOW_PCT = 1.0


def area(masters, sizes, keep):
    total = 0.0
    count = 0
    for master, number in masters.items():
        if not keep(master):
            continue
        if master not in sizes:
            raise ParseError(f"no LEF size for {master}")
        width, height = sizes[master]
        total += width * height * number
        count += number
    return total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    args = parser.parse_args()

    try:
        sizes, sites = lef_sizes(args.lef)
        masters, units, rows = def_masters(args.def_file)
        synthesized = netlist_masters(args.netlist)
        if not rows:
            raise ParseError(f"{args.def_file}: no ROW")

        # Core: the box around every row, since rows stop at the macros
        left = bottom = float("inf")
        right = top = float("-inf")
        for site, x, y, across, up, step_x, step_y in rows:
            if site not in sites:
                raise ParseError(f"no LEF SITE {site}")
            site_width, site_height = sites[site]
            width = (across - 1) * step_x / units + site_width if across > 1 else site_width
            height = (up - 1) * step_y / units + site_height if up > 1 else site_height
            left, bottom = min(left, x / units), min(bottom, y / units)
            right, top = max(right, x / units + width), max(top, y / units + height)
        core = (right - left) * (top - bottom)

        def standard(master):
            return flavor(master) is not None and not master.startswith(("FILLER", "DECAP", "FILL"))

        def macro(master):
            return flavor(master) is None and not is_physical(master)

        cell_area, cells = area(masters, sizes, standard)
        macro_area, macros = area(masters, sizes, macro)
        start_cell_area, start_cells = area(synthesized, sizes, lambda master: flavor(master) is not None)
        start_macro_area, start_macros = area(synthesized, sizes, macro)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"CHECK FAIL utilization: {error}")
        return 1

    placed_pct = 100.0 * (cell_area + macro_area) / core
    start_pct = 100.0 * (start_cell_area + start_macro_area) / core
    print(f"utilization: core {right - left:.2f} x {top - bottom:.2f} um = {core:.0f} um2; {args.def_file}: "
          f"{cells} cells with taps {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, {placed_pct:.1f}%; "
          f"{args.netlist}: {start_cells} cells {start_cell_area:.0f} um2, {start_macros} macros "
          f"{start_macro_area:.0f} um2, {start_pct:.2f}%")
    verdict = "PASS" if args.target - BELOW_PCT <= start_pct <= args.target else "FAIL"
    print(f"CHECK {verdict} utilization: starting {start_pct:.2f}% (target {args.target:.0f}%, at most "
          f"{BELOW_PCT:.0f} point under), now {placed_pct:.1f}% in {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
