"""Hold a stage summary of the layout to the flow's pass conditions.

Each condition that fails and is not listed in the pending file fails the
check. A missing figure, an unreadable line or a missing file fails it too.
"""

import argparse
import fnmatch
import re
import sys

# Figure, the worst value that passes, and whether lower is worse
CONDITIONS = [
    ("overflow_tracks", 0, False),
    ("drc_violations", 0, False),
    ("unrouted_nets", 0, False),
    ("setup_wns_ss_ps", 0.0, True),
    ("hold_wns_ff_ps", 0.0, True),
    ("unconstrained_endpoints", 0, False),
    ("constraint_warnings", 0, False),
    ("illegal_macros", 0, False),
    ("broken_supplies", 0, False),
]

# Endpoints without a timing check that are expected and only reported:
# inputs that drive nothing, and pins whose bound is a set_max_delay. They
# are figures of their own beside unconstrained_endpoints, which counts the rest.
REPORTED_APART = [
    ("unconstrained_unloaded_inputs", "inputs that drive nothing"),
    ("unconstrained_max_delay_pins", "bounded by set_max_delay"),
]


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not a figure and a value: {line.rstrip()}")
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: {fields[1]} is not a number")
    return figures


def constraint_warnings(path):
    """Warnings printed while the stage read its constraints, between its two markers."""
    with open(path) as log:
        text = log.read()
    found = re.search(r"^constraints: begin$(.*?)^constraints: end$", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"{path}: the markers around the constraints are missing")
    return len(re.findall(r"^\[WARNING\b|^Warning:", found.group(1), re.MULTILINE))


def pending_keys(path):
    keys = []
    try:
        with open(path) as pending:
            for line in pending:
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--log", help="stage log with the constraint markers")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True, help="prefix of the pending keys, such as route")
    parser.add_argument("--skip", action="append", default=[], help="a figure that this stage does not give")
    args = parser.parse_args()

    figures = read_summary(args.summary)
    if args.log:
        figures["constraint_warnings"] = constraint_warnings(args.log)
    listed = pending_keys(args.pending)

    failed = []
    print(f"{'figure':28} {'value':>12}  verdict")
    for name, limit, lower_is_worse in CONDITIONS:
        if name in args.skip or (name == "constraint_warnings" and not args.log):
            continue
        if name not in figures:
            print(f"{name:28} {'missing':>12}  FAIL")
            failed.append(name)
            continue
        value = figures[name]
        bad = value < limit if lower_is_worse else value > limit
        key = f"{args.stage}_{name}"
        if not bad:
            verdict = "pass"
        elif any(fnmatch.fnmatchcase(key, pattern) for pattern in listed):
            verdict = f"pending ({key})"
        else:
            verdict = "FAIL"
            failed.append(name)
        print(f"{name:28} {value:12g}  {verdict}")
    if "unconstrained_endpoints" not in args.skip:
        for name, meaning in REPORTED_APART:
            if name not in figures:
                print(f"{name:28} {'missing':>12}  FAIL")
                failed.append(name)
            else:
                print(f"{name:28} {figures[name]:12g}  apart ({meaning})")
    shown = [condition[0] for condition in CONDITIONS] + [name for name, _ in REPORTED_APART]
    for name, value in figures.items():
        if name not in shown:
            print(f"{name:28} {value:12g}")

    if failed:
        print(f"{args.stage}: failed on {', '.join(failed)}")
        sys.exit(1)
    print(f"{args.stage}: pass")


if __name__ == "__main__":
    main()
