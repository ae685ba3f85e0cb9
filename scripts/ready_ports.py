"""Slack of the ready outputs before and after an ECO, from the port tables of flow/port_timing.tcl."""

import argparse
import sys
from pathlib import Path


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "check", "slack_ps"]:
        raise ValueError(f"{path}: not a port table")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        port, _, check, slack = fields
        table[(port, check)] = None if slack == "none" else float(slack)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--before", required=True, help="port table of the release")
    parser.add_argument("--after", required=True, help="port table of the ECO")
    parser.add_argument("--port", action="append", required=True, metavar="NAME=BUDGET_PS",
                        help="ready output and its output budget, as the constraints give it")
    args = parser.parse_args()

    try:
        before = read_table(args.before)
        after = read_table(args.after)
        ports = [item.split("=", 1) for item in args.port]
        budgets = {name: float(budget) for name, budget in ports}
    except (OSError, ValueError) as error:
        print(f"ready-ports: FAIL: {error}")
        return 1

    failures = []
    print(f"corner {args.corner}: slack of each ready output against its output budget (ps)")
    print(f"{'port':16} {'budget':>7} {'check':6} {'before':>8} {'after':>8} {'change':>7}  verdict")
    for name, budget in budgets.items():
        for check in ("setup", "hold"):
            old = before.get((name, check))
            new = after.get((name, check))
            if new is None or old is None:
                failures.append(f"{name} {check}: no timed path")
                verdict = "FAIL"
            else:
                verdict = "pass" if new >= 0 else "FAIL"
                if new < 0:
                    failures.append(f"{name} {check}: slack {new:.1f} ps")
            shown = [f"{value:8.1f}" if value is not None else f"{'none':>8}" for value in (old, new)]
            change = f"{new - old:+7.1f}" if None not in (old, new) else f"{'':>7}"
            print(f"{name:16} {budget:7.0f} {check:6} {shown[0]} {shown[1]} {change}  {verdict}")
    for failure in failures:
        print(f"ready-ports: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
