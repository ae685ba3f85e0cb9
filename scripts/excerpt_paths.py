"""Paths into a machine's build folder, as a sign-off run prints them, rewritten relative to
the checkout, so that a committed report excerpt names no machine folder."""

import argparse
import re
import sys
from pathlib import Path

# An absolute or upward path into a build folder (build/ or NAME-build/) outside the checkout
MACHINE_BUILD = re.compile(r"(?:\.\./)*/?(?:var|tmp|home|root)/[^\s'\"]*?/(?:[\w.-]+-)?build/")


def relative(text):
    return MACHINE_BUILD.sub("build/", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="excerpts, rewritten in place")
    parser.add_argument("--check", action="store_true", help="fail where a file still names a machine folder")
    args = parser.parse_args()

    status = 0
    for name in args.files:
        path = Path(name)
        text = path.read_text()
        if args.check:
            for number, line in enumerate(text.splitlines(), start=1):
                if MACHINE_BUILD.search(line):
                    print(f"{name}:{number}: names a machine build folder")
                    status = 1
        elif relative(text) != text:
            path.write_text(relative(text))
            print(f"{name}: machine build folders written as build/")
    return status


if __name__ == "__main__":
    sys.exit(main())
