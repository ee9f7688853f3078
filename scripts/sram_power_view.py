#!/usr/bin/env python3
"""Write a run-time copy of a register file's Liberty view without its placeholder power."""

import argparse
import re
import sys


def strip_groups(text, name):
    """Removes every group NAME(...) { ... } with its nested groups."""
    pattern = re.compile(r"^[ \t]*" + re.escape(name) + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    removed = 0
    while True:
        match = pattern.search(text)
        if not match:
            return text, removed
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            sys.exit(f"{name} group at offset {match.start()} is not closed")
        end = position + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()

    text, groups = strip_groups(text, "internal_power")
    text, leakages = re.subn(r"(?m)^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0.0", text)
    if groups == 0 or leakages != 1:
        sys.exit(f"{args.liberty}: expected internal power groups and one cell leakage, found {groups} and {leakages}")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {groups} internal power groups and the cell leakage removed")


if __name__ == "__main__":
    main()
