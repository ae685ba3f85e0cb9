#!/usr/bin/env python3
"""Write deliberately damaged copies of the checks' inputs, each of which its check must fail on."""

import argparse
import re
import sys
from pathlib import Path


def tap_sync_reset(text):
    # The TAP's clear becomes synchronous, so with tck stopped it never acts (design review finding 7)
    return re.subn(r" or negedge trst_n", "", text)


def tdo_reset_open(text):
    # The netlist's tdo flop loses its clear from trst_n
    pattern = re.compile(r"(\\u_tap\.tdo\S*\s*\([^;]*?\.RESETN\()trst_n\)")
    return pattern.subn(r"\g<1>1'b1)", text, count=1)


def sram_write_stuck(text):
    # Bit 27 of bank 7's write data tied low in the netlist
    pattern = re.compile(r"(fakeram7_64x28 \\gen_bank\[7\]\.u_bank\.u_sram\.u_macro\s*\(.*?\.wd_in\(\{ )([^,]+),", re.S)
    return pattern.subn(r"\g<1>1'b0 ,", text, count=1)


def slvt_rename(text):
    # Every inverter and flop becomes SLVT, well over the limit
    return re.subn(r"\b(INVx1|DFFHQNx1)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text)


def shrink_rows(text):
    # Rows above the middle of the die removed, so the core is half as tall
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    middle = (int(die.group(2)) + int(die.group(4))) // 2
    count = 0
    kept = []
    for line in text.splitlines(keepends=True):
        row = re.match(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", line)
        if row and int(row.group(1)) > middle:
            count += 1
            continue
        kept.append(line)
    return "".join(kept), count


def skip_scan_flop(text):
    # The last flop of chain 0 takes its scan input from the first, so the chain is one flop short
    return re.subn(r"\.SI\(chain0\[1\]\)", ".SI(chain0[0])", text)


DAMAGES = {
    "tap-sync-reset": tap_sync_reset,
    "tdo-reset-open": tdo_reset_open,
    "sram-write-stuck": sram_write_stuck,
    "slvt-rename": slvt_rename,
    "shrink-rows": shrink_rows,
    "skip-scan-flop": skip_scan_flop,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    try:
        text, changes = DAMAGES[args.damage](Path(args.source).read_text())
    except OSError as error:
        sys.exit(f"damaged_copy: {error}")
    if changes == 0:
        sys.exit(f"damaged_copy: {args.damage} found nothing to change in {args.source}")
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text)
    print(f"damaged_copy: {args.damage}: {changes} changes, {args.source} -> {args.copy}")


if __name__ == "__main__":
    main()
