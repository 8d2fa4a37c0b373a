#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_skew.py
# Core clock skew over the registers of both levels
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

SKEW_LIMIT_PS = 120.0
CORNERS = ["SS", "FF"]


def main():
    parser = argparse.ArgumentParser(description="core_clk skew from the flat timing run")
    parser.add_argument("--flat", default="build/checks/flat_timing")
    args = parser.parse_args()

    result_path = os.path.join(args.flat, "result.json")
    if not os.path.isfile(result_path):
        print(f"FAIL clock skew: no flat timing result {result_path}")
        return 1
    with open(result_path) as handle:
        result = json.load(handle)

    # The arrivals must come from the layouts as they are now.
    for level, layout in result.get("layouts", {}).items():
        if not os.path.isfile(layout["def"]) or os.path.getmtime(layout["def"]) != layout["mtime"]:
            print(f"FAIL clock skew: {level} layout {layout['def']} changed since the flat timing run")
            return 1
    if not result.get("propagated"):
        stages = ", ".join(f"{level} {stage}" for level, stage in result.get("stages", {}).items())
        print(f"FAIL clock skew: not measurable, the flat run had ideal clocks ({stages}: a level has no clock tree)")
        return 1

    print(f"{'corner':<7} {'registers':>9} {'earliest':>9} {'latest':>9} {'skew':>7}")
    ends = []
    failed = False
    for corner in CORNERS:
        path = os.path.join(args.flat, f"func_{corner}.clocks.tsv")
        if not os.path.isfile(path):
            print(f"FAIL clock skew: no clock arrivals {path}")
            return 1
        arrivals = []
        macros = []
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["clock"] != "core_clk":
                    continue
                if row["late_ps"] == "-" or row["early_ps"] == "-":
                    print(f"FAIL clock skew: {corner}: no clock arrival at {row['pin']}")
                    return 1
                # Midway between early and late, so the derates do not count as skew
                arrival = ((float(row["late_ps"]) + float(row["early_ps"])) / 2, row["pin"])
                # Core skew counts the registers. The SRAMs hang on the register
                # tree at their own depth, and their clock pins are reported apart.
                if row["pin"].endswith("/CLK"):
                    arrivals.append(arrival)
                else:
                    macros.append(arrival)
        levels = {re.match(r"(u_slice_\d+)/", pin).group(1) if pin.startswith("u_slice_") else "top"
                  for _, pin in arrivals}
        if len(levels) != 9:
            print(f"FAIL clock skew: {corner}: registers of {len(levels)} of the 9 blocks found")
            return 1
        earliest, latest = min(arrivals), max(arrivals)
        skew = latest[0] - earliest[0]
        failed |= skew > SKEW_LIMIT_PS
        print(f"{corner:<7} {len(arrivals):>9} {earliest[0]:>9.1f} {latest[0]:>9.1f} {skew:>7.1f}")
        ends.append(f"{corner}: earliest {earliest[1]}, latest {latest[1]}")
        if macros:
            ends.append(f"{corner}: {len(macros)} macro clock pins, not counted, from "
                        f"{min(macros)[0]:.1f} to {max(macros)[0]:.1f} ps")
    print("\n".join(ends))
    if failed:
        print(f"FAIL clock skew: above {SKEW_LIMIT_PS:.0f} ps")
        return 1
    print(f"PASS clock skew: within {SKEW_LIMIT_PS:.0f} ps over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
