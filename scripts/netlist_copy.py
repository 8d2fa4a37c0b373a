#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_copy.py
# Copy of a flat netlist with ports or cells changed
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def fail(message):
    print(f"netlist_copy: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# An output taken off the port list stays as a wire, so that the cells that
# drive it still read as they were written.
def make_internal(text, top, port):
    header = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        fail(f"module {top} not found")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"module {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2 %s;" % port, text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


# The first instance whose cell name starts with old_prefix takes new_prefix
# in its place (AND2x2 to OR2x2 keeps the pins and the threshold suffix).
def swap_cell(text, old_prefix, new_prefix):
    instance = re.compile(r"^(\s*)%s([\w$]*)(\s+)(%s)(\s*\()" % (re.escape(old_prefix), IDENTIFIER), re.M)
    match = instance.search(text)
    if not match:
        fail(f"no instance of a cell named {old_prefix}*")
    old_cell = old_prefix + match.group(2)
    new_cell = new_prefix + match.group(2)
    print(f"netlist_copy: instance {match.group(4)} changed from {old_cell} to {new_cell}")
    replacement = match.group(1) + new_cell + match.group(3) + match.group(4) + match.group(5)
    return text[:match.start()] + replacement + text[match.end():]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist with ports or cells changed")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--internal-output", action="append", default=[], metavar="PORT",
                        help="output port to turn into an internal wire")
    parser.add_argument("--swap", nargs=2, metavar=("OLD_PREFIX", "NEW_PREFIX"),
                        help="change the cell of the first instance of OLD_PREFIX*")
    args = parser.parse_args()

    if not os.path.isfile(args.input) or os.path.getsize(args.input) == 0:
        fail(f"netlist {args.input} is missing or empty")
    with open(args.input) as handle:
        text = handle.read()

    for port in args.internal_output:
        text = make_internal(text, args.top, port)
    if args.swap:
        text = swap_cell(text, *args.swap)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
