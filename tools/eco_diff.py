"""Registers at which eqcheck, pairing registers by name, finds the release netlist to differ
from the ECO's, against the registers that the ECO's edits changed and added."""

import argparse
import json
import re
import sys
from pathlib import Path

DIFFER = re.compile(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$")
UNPAIRED = re.compile(r"diagnosis: registers without partner \(none found\): (.*)$")
VERDICT = re.compile(r"Verdict: (\S+)")


def names(text, count=None, full=None):
    """Items of a listed diagnosis. The log cuts a long list short, and the report's JSON then
    gives it whole, where it must agree with the part that the log shows."""
    shortened = re.search(r",? and \d+ more$", text)
    items = [item.strip() for item in text[:shortened.start()].split(",")] if shortened else \
        [item.strip() for item in text.split(",") if item.strip()]
    if shortened:
        if full is None or full[:len(items)] != items:
            raise ValueError(f"list cut short: {text}")
        items = full
    if count is not None and len(items) != count:
        raise ValueError(f"{count} points announced, {len(items)} listed")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="eqcheck's run log")
    parser.add_argument("--edits", required=True, help="edits.json of the ECO")
    parser.add_argument("--report", help="eqcheck's JSON report, for a list that the log cuts short")
    args = parser.parse_args()

    full = None
    if args.report:
        diagnosis = json.loads(Path(args.report).read_text())["diagnosis"]
        full = [item["golden"] for item in diagnosis["failing"]]
        if len(full) != diagnosis["failing_found"]:
            raise ValueError(f"report lists {len(full)} of {diagnosis['failing_found']} differing points")

    differ, unpaired, verdict = None, None, None
    for line in Path(args.log).read_text().splitlines():
        match = DIFFER.search(line)
        if match:
            differ = [name.removesuffix(":data") for name in names(match.group(2), int(match.group(1)), full)]
        match = UNPAIRED.search(line)
        if match:
            unpaired = [name.removeprefix("golden ").strip() for name in names(match.group(1))]
        match = VERDICT.search(line)
        if match:
            verdict = match.group(1)
    edits = json.loads(Path(args.edits).read_text())
    expected_changed = sorted(edits["changed_registers"])
    expected_added = sorted(edits["added_registers"])

    failures = []
    if verdict != "NOT-EQUIVALENT":
        failures.append(f"verdict {verdict}, where the release must differ")
    if differ is None:
        failures.append("no list of differing points")
    elif sorted(differ) != expected_changed:
        failures.append(f"differing points {sorted(differ)}, changed registers {expected_changed}")
    if sorted(unpaired or []) != expected_added:
        failures.append(f"registers without partner {sorted(unpaired or [])}, added registers {expected_added}")
    for name in expected_changed:
        print(f"differs   {name}")
    for name in expected_added:
        print(f"added     {name}")
    if failures:
        for failure in failures:
            print(f"eco-diff: FAIL: {failure}")
        return 1
    print(f"eco-diff: pass: the release differs at the {len(expected_changed)} changed registers alone, "
          f"and lacks the {len(expected_added)} added ones")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco-diff: FAIL: {error}")
        sys.exit(1)
