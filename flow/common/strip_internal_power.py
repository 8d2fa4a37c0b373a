#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strip_internal_power.py
# Liberty copies without internal power groups
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys


def strip(text):
    """Drops every internal_power group, braces counted, and returns the text and the count."""
    output = []
    position = 0
    count = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth:
            sys.exit("unbalanced braces in an internal_power group")
        line_start = text.rfind("\n", 0, match.start()) + 1
        output.append(text[position:line_start])
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        count += 1
    output.append(text[position:])
    return "".join(output), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    for path in arguments.libraries:
        with open(path) as handle:
            text, count = strip(handle.read())
        if not count:
            sys.exit(f"{path}: no internal_power group")
        if "internal_power" in text:
            sys.exit(f"{path}: internal_power left after stripping")
        target = os.path.join(arguments.out_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        print(f"{target}: {count} internal_power groups removed")


if __name__ == "__main__":
    main()
