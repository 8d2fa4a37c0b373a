#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ci.py
# Continuous integration steps and their summary
# ------------------------------------------------------------------------------

import os
import subprocess
import sys
import threading
import time

BUILD = "build/ci"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Two lanes run side by side: the layout flow of both levels with its checks,
# and the function checks of sign-off. A lane stops at its first failing step,
# because later steps of a lane read what earlier ones built.
LAYOUT_LANE = [
    ("slice flow", "make slice-place"),
    ("slice early sign-off", "make slice-early"),
    ("top flow", "make top-place"),
    ("top early sign-off", "make top-early"),
    ("floorplan and scan plan", "python3 scripts/check_floorplan.py"),
    ("scan shift", "make check-scan"),
    ("four-state reset", "make check-reset-x"),
    ("SLVT share", "make check-slvt"),
    ("occupancy loop", "make check-occupancy-loop"),
    ("slice routing", "make slice-route"),
]

FUNCTION_LANE = [
    ("top function", "make top-function"),
    ("slice function", "make slice-function"),
]


def run_lane(steps, results):
    for name, command in steps:
        log = os.path.join(BUILD, name.replace(" ", "_") + ".log")
        start = time.time()
        with open(log, "w") as out:
            code = subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        results.append((name, code, minutes, log))
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict}  {name:28s} {minutes:6.1f} min  {command}", flush=True)
        if code != 0:
            with open(log) as text:
                tail = text.readlines()[-25:]
            sys.stdout.write("".join("    " + line for line in tail))
            for skipped, _ in steps[steps.index((name, command)) + 1:]:
                results.append((skipped, None, 0.0, ""))
                print(f"SKIP  {skipped:28s} (after a failure in its lane)", flush=True)
            return


def main():
    os.makedirs(BUILD, exist_ok=True)
    results = []
    lanes = [threading.Thread(target=run_lane, args=(lane, results)) for lane in (LAYOUT_LANE, FUNCTION_LANE)]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    # A skipped step counts as failed: it could not run.
    passed = sum(1 for _, code, _, _ in results if code == 0)
    failed = len(results) - passed
    print()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
