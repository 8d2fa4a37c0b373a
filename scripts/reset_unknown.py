#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_unknown.py
# Four-state run: control outputs known after reset
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
from layout_stage import CheckError  # noqa: E402

SIGNALS = ["ing_ready", "egr_valid", "egr_sop", "egr_eop", "egr_func", "egr_mirror", "egr_empty",
           "scan_out", "reg_ack"]
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv"]
BENCH = "tests/reset_unknown_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of the top RTL")
    parser.add_argument("--design", default="designs/narooma_rpl.json")
    parser.add_argument("--out", default="build/checks/reset_unknown")
    parser.add_argument("--simulator", required=True, help="command template with {top} and {files}")
    parser.add_argument("--args", help="file of plusargs for the bench, one a line")
    parser.add_argument("--rtl", nargs="*", default=[], help="files that stand in for RTL files of the same name")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
        substitutes = {os.path.basename(path): path for path in args.rtl}
        files = [substitutes.pop(os.path.basename(path), path) for path in files]
        if substitutes:
            raise OSError(f"no RTL file named {', '.join(substitutes)}")
        # The RTL instantiates the kit's clock gate, which takes its stand-in model.
        models = cell_models.build(os.path.join("build", "checks", "models"))
        files = [models] + SRAM_MODELS + files + [BENCH]
        plusargs = []
        if args.args:
            with open(args.args) as handle:
                plusargs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
            if any(not word.startswith("+") for word in plusargs):
                raise OSError(f"{args.args}: every line must be a plusarg")
        for path in files:
            if not os.path.isfile(path):
                raise OSError(f"no file {path}")
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join([os.path.abspath(path) for path in files] + plusargs) + "\n")
        command = shlex.split(args.simulator.format(top="reset_unknown_tb", files=file_list))
        log = os.path.join(args.out, "run.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except (CheckError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset unknown: {error}")
        return 1

    counts = {}
    done = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("UNKNOWN "):
                print(line.rstrip())
            match = re.match(r"RESET_UNKNOWN (\w+) judged (\d+) unknown (\d+)$", line.strip())
            if match:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line.strip() == "RESET_UNKNOWN DONE":
                done = True
    seconds = time.time() - started

    problems = []
    if result.returncode != 0:
        problems.append(f"simulator exited {result.returncode} (see {log})")
    if not done:
        problems.append("the run did not finish")
    print(f"{'output':<12} {'cycles judged':>13} {'unknown':>8}")
    for name in SIGNALS:
        if name not in counts:
            problems.append(f"{name} not reported")
            continue
        judged, unknown = counts[name]
        print(f"{name:<12} {judged:>13} {unknown:>8}")
        if judged == 0:
            problems.append(f"{name} never judged")
        if unknown:
            problems.append(f"{name} unknown in {unknown} cycles")
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump({"counts": counts, "problems": problems, "seconds": round(seconds, 1)}, handle, indent=1)
    if problems:
        print(f"FAIL reset unknown: {'; '.join(problems)} ({seconds:.0f} s)")
        return 1
    print(f"PASS reset unknown: {len(SIGNALS)} outputs known after each reset ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
