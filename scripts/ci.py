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

# Three lanes run side by side: the layout flow of both levels with its
# checks, the sign-off and equivalence checks of the routed slice, which start
# once the slice is routed, and the function checks of sign-off. A lane stops
# at its first failing step, because later steps of a lane read what earlier
# ones built.
LAYOUT_LANE = [
    ("slice flow", "make slice-place"),
    ("slice early sign-off", "make slice-early"),
    ("slice routing", "make slice-route"),
    ("top flow", "make top-place"),
    ("top early sign-off", "make top-early"),
    ("floorplan and scan plan", "python3 scripts/check_floorplan.py"),
    ("scan shift", "make check-scan"),
    ("four-state reset", "make check-reset-x"),
    ("SLVT share", "make check-slvt"),
    ("occupancy loop", "make check-occupancy-loop"),
    ("top routing", "make top-route"),
    ("top layout sign-off", "make top-ci-signoff"),
    ("top equivalence", "make top-equiv"),
]

SLICE_LANE = [
    ("slice layout sign-off", "make slice-ci-signoff"),
    ("slice equivalence", "make slice-equiv"),
    ("equivalence self-test", "make equiv-selftest"),
]

FUNCTION_LANE = [
    ("top function", "make top-function"),
    ("slice function", "make slice-function"),
]

# The slice lane reads the routed slice, so it waits for that step.
SLICE_ROUTED = "slice routing"


def run_lane(steps, results, waits_for=None, signals=None):
    if waits_for is not None:
        event, needed = waits_for
        event.wait()
        if not any(name == needed and code == 0 for name, code, _, _ in results):
            for skipped, _ in steps:
                results.append((skipped, None, 0.0, ""))
                print(f"SKIP  {skipped:28s} (needs {needed})", flush=True)
            return
    for name, command in steps:
        log = os.path.join(BUILD, name.replace(" ", "_") + ".log")
        start = time.time()
        with open(log, "w") as out:
            code = subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        results.append((name, code, minutes, log))
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict}  {name:28s} {minutes:6.1f} min  {command}", flush=True)
        if signals is not None and name in signals:
            signals[name].set()
        if code != 0:
            with open(log) as text:
                tail = text.readlines()[-25:]
            sys.stdout.write("".join("    " + line for line in tail))
            for skipped, _ in steps[steps.index((name, command)) + 1:]:
                results.append((skipped, None, 0.0, ""))
                print(f"SKIP  {skipped:28s} (after a failure in its lane)", flush=True)
            break
    if signals is not None:
        for event in signals.values():
            event.set()


def main():
    os.makedirs(BUILD, exist_ok=True)
    results = []
    routed = threading.Event()
    lanes = [
        threading.Thread(target=run_lane, args=(LAYOUT_LANE, results),
                         kwargs={"signals": {SLICE_ROUTED: routed}}),
        threading.Thread(target=run_lane, args=(SLICE_LANE, results),
                         kwargs={"waits_for": (routed, SLICE_ROUTED)}),
        threading.Thread(target=run_lane, args=(FUNCTION_LANE, results)),
    ]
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
