#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stage.py
# Runs a flow stage unless its input hashes match
# ------------------------------------------------------------------------------

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_key(arguments):
    lines = ["command " + " ".join(arguments.command)]
    lines += ["set " + item for item in sorted(arguments.set)]
    for path in sorted(set(arguments.input)):
        if not os.path.isfile(path):
            sys.exit(f"{arguments.name}: input {path} is missing")
        lines.append(f"input {path} {file_digest(path)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--set", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        sys.exit(f"{arguments.name}: no command")

    # Two make runs that reach one stage (a level's own target and the same
    # stage as a prerequisite of the level above) take turns; the second then
    # finds the stage up to date.
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    lock = open(arguments.stamp + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    key = stage_key(arguments)
    outputs_present = all(os.path.isfile(path) for path in arguments.output)
    if outputs_present and os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            if handle.read() == key:
                print(f"{arguments.name}: up to date")
                return 0

    # Stale stamp goes first, so an interrupted run is never taken as done
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    for path in (arguments.stamp, arguments.log, *arguments.output):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    environment = dict(os.environ)
    for item in arguments.set:
        name, _, value = item.partition("=")
        environment[name] = value

    print(f"{arguments.name}: running, log {arguments.log}", flush=True)
    start = time.time()
    with open(arguments.log, "w") as log:
        log.write(key + "\n")
        log.flush()
        result = subprocess.run(arguments.command, env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60

    missing = [path for path in arguments.output if not os.path.isfile(path)]
    if result.returncode != 0 or missing:
        with open(arguments.log, errors="replace") as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else f"missing {' '.join(missing)}"
        print(f"{arguments.name}: failed ({reason}) after {minutes:.1f} min")
        return 1

    with open(arguments.stamp, "w") as handle:
        handle.write(key)
    print(f"{arguments.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
