#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_skew.py
# Core clock skew over registers and SRAMs of both levels
# ------------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

SKEW_LIMIT_PS = 120.0
CORNERS = ["SS", "FF"]


def owner(pin):
    match = re.match(r"(u_slice_\d+)/", pin)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description="core_clk skew from the flat timing run")
    parser.add_argument("--flat", default="build/checks/flat_timing")
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT_PS, help="skew bound in ps")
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

    print(f"{'corner':<7} {'registers':>9} {'SRAMs':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    ends = []
    failed = False
    for corner in CORNERS:
        path = os.path.join(args.flat, f"func_{corner}.clocks.tsv")
        if not os.path.isfile(path):
            print(f"FAIL clock skew: no clock arrivals {path}")
            return 1
        arrivals = {"register": [], "memory": []}
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["clock"] != "core_clk":
                    continue
                if row.get("sink") not in arrivals:
                    print(f"FAIL clock skew: {corner}: {path} gives no register or memory sink for {row['pin']}")
                    return 1
                if row["late_ps"] == "-" or row["early_ps"] == "-":
                    print(f"FAIL clock skew: {corner}: no clock arrival at {row['pin']}")
                    return 1
                # Midway between early and late, so the derates do not count as skew
                arrival = ((float(row["late_ps"]) + float(row["early_ps"])) / 2, row["pin"])
                arrivals[row["sink"]].append(arrival)
        registers, memories = arrivals["register"], arrivals["memory"]

        # Core skew counts the SRAM clock pins with the registers: each slice
        # holds its SRAMs, and the top none.
        levels = {owner(pin) for _, pin in registers}
        if len(levels) != 9:
            print(f"FAIL clock skew: {corner}: registers of {len(levels)} of the 9 blocks found")
            return 1
        slices = {owner(pin) for _, pin in memories}
        if slices != levels - {"top"}:
            print(f"FAIL clock skew: {corner}: SRAM clock pins in {len(slices)} of the 8 slices")
            return 1
        sinks = registers + memories
        earliest, latest = min(sinks), max(sinks)
        skew = latest[0] - earliest[0]
        failed |= skew > args.limit
        print(f"{corner:<7} {len(registers):>9} {len(memories):>6} {earliest[0]:>9.1f} {latest[0]:>9.1f} {skew:>7.1f}")
        ends.append(f"{corner}: earliest {earliest[1]}, latest {latest[1]}")
        ends.append(f"{corner}: registers from {min(registers)[0]:.1f} to {max(registers)[0]:.1f} ps, "
                    f"SRAM clock pins from {min(memories)[0]:.1f} to {max(memories)[0]:.1f} ps")
    print("\n".join(ends))
    if failed:
        print(f"FAIL clock skew: above {args.limit:.0f} ps")
        return 1
    print(f"PASS clock skew: within {args.limit:.0f} ps over both levels, SRAM clock pins included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
