#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells at each level
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from cell_models import cell_lefs, supply_only_cells  # noqa: E402
from layout_stage import CheckError, latest_stage, write_netlist  # noqa: E402

SLVT_LIMIT = 0.35
MACROS = ("fakeram", "rpl_slice")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells at each level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/slvt_share")
    parser.add_argument("--openroad", default="openroad -threads 1 -no_init -no_splash -exit")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE in place of the stage's")
    parser.add_argument("--slice-stage")
    parser.add_argument("--top-stage")
    args = parser.parse_args()
    wanted = {"rpl_slice": args.slice_stage, "narooma_rpl": args.top_stage}

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    given = dict(item.partition("=")[::2] for item in args.netlist)
    rows = []
    try:
        physical = set(supply_only_cells(cell_lefs()))
        for level in ("rpl_slice", "narooma_rpl"):
            if level in given:
                stage, path = "given", given[level]
            else:
                stage, def_path = latest_stage(level, args.build, wanted[level])
                path = write_netlist(level, args.build, stage, def_path,
                                     os.path.join(args.build, "checks", "netlists"), shlex.split(args.openroad))
            counts = {"L": 0, "R": 0, "SL": 0}
            for master, _, _ in netlist.read(path, level).instances:
                if master in physical or master.startswith(MACROS):
                    continue
                match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
                if not match:
                    raise CheckError(f"{level}: cell {master} has no threshold flavour")
                counts[match.group(1)] += 1
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"{level}: no cells counted in {path}")
            share = counts["SL"] / total
            rows.append({"level": level, "stage": stage, "netlist": path, "cells": total, **counts,
                         "share": share, "pass": share <= SLVT_LIMIT})
    except (CheckError, OSError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    seconds = time.time() - started
    print(f"{'level':<12} {'stage':<9} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'share':>7}  result")
    for row in rows:
        print(f"{row['level']:<12} {row['stage']:<9} {row['cells']:>7} {row['L']:>7} {row['R']:>7} {row['SL']:>7} "
              f"{100 * row['share']:>6.1f}%  {'pass' if row['pass'] else 'FAIL'}")
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump({"rows": rows, "seconds": round(seconds, 1)}, handle, indent=1)
    if not all(row["pass"] for row in rows):
        print(f"FAIL SLVT share: above {100 * SLVT_LIMIT:.0f}% of cells ({seconds:.0f} s)")
        return 1
    print(f"PASS SLVT share: at most {100 * SLVT_LIMIT:.0f}% of cells at each level ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
