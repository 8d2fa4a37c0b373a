#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# step.py
# Runs a hand-off step and judges its outputs
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# OpenROAD's logger format, which the layout tool shares, and the line that
# either prints when a script stops on a Tcl error
ERROR_LINE = re.compile(r"^(\[ERROR [A-Z]+-\d+\]|Error: )")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command or not arguments.output:
        sys.exit("step: a command and at least one output are needed")

    # Old outputs go first, so that a step that writes nothing cannot pass on
    # the files of an earlier run.
    for path in arguments.output:
        if os.path.exists(path):
            os.remove(path)
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    process = subprocess.Popen(arguments.command, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace")
    errors = []
    for line in process.stdout:
        sys.stdout.write(line)
        if ERROR_LINE.match(line):
            errors.append(line.rstrip())
    status = process.wait()

    faults = []
    if status != 0:
        faults.append(f"exit {status}")
    faults += [f"tool error: {line}" for line in errors]
    for path in arguments.output:
        if not os.path.isfile(path):
            faults.append(f"no file {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty file {path}")

    if faults:
        for fault in faults:
            print(f"step failed: {fault}")
        # A half-written output must not be taken for a result by a later run.
        for path in arguments.output:
            if os.path.exists(path):
                os.remove(path)
        return 1
    print(f"step done: {len(arguments.output)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
