#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equiv.py
# Reference, job and run of eqcheck for one level
# ------------------------------------------------------------------------------

import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
import time

PASS = 0
DIFFERENCE = 1
NO_PASS = 2

# Exit codes of eqcheck
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}

# Time that the run may take beyond the checker's own wall budget before it
# is stopped from here, for a checker that hangs outside its budget
WALL_GRACE = 300


def fail(code, message):
    print(f"equiv: FAIL: {message}", flush=True)
    return code


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

def write_reference(design, args, inputs, log):
    command = [args.synth_exe, "ref", "--top", design["top"], "--threads", str(args.threads),
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for library in args.lib:
        command += ["--lib", library]
    for macro in design.get("macros", []):
        command += ["--blackbox", macro]
    for port in args.drop_output:
        command += ["--remove-port", port]
    command += design["files"]
    log.write("$ " + " ".join(shlex.quote(word) for word in command) + "\n")
    log.flush()
    return subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)


# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Registers are free under mode replace: every power-up of the netlist must
# act as one of the RTL. Several clocks need control_rule off, so glitches on
# clocks and resets and clock crossings are not judged by this check.
def write_job(design, args, path):
    clocks = [clock["port"] for clock in design["clocks"]]
    held = dict(item.split("=", 1) for item in args.hold)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'out/report.json'",
        "log_file: 'out/checker.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The checker runs in its own process group, so that a stop on time ends
# every process that it started.
def run_checker(command, work, log, seconds):
    process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        return process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The first differences, a few diagnosis lines and the verdict
def summary_lines(log_path):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    differences = [line for line in lines if "Found difference" in line][:3]
    diagnosis = [line for line in lines if "diagnosis:" in line][:6]
    verdict = [line for line in lines if "Verdict:" in line or "ERROR" in line or "error" in line][-3:]
    return differences + diagnosis + verdict


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


# A pass must also have compared something: an empty compare list would
# prove nothing.
def check_pass(report):
    if report is None:
        return "the checker wrote no report"
    if report.get("verdict") != "EQUIVALENT":
        return f"report verdict {report.get('verdict')}"
    compared = report.get("comparison", {}).get("compare_points_compared", 0)
    if not compared:
        return "no compare points were compared"
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for field in ("one_sided", "open", "broken"):
            if points.get(field, 0):
                return f"{points[field]} compare points {field} in the {design.get('role')}"
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Equivalence of a layout netlist with the RTL")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--netlist", required=True, help="netlist copy, placed in WORK/in/net.v")
    parser.add_argument("--source", help="netlist that the copy was made from, for messages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--synth-exe", default="gatesyn")
    parser.add_argument("--equiv-exe", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="wall budget of the checker in seconds")
    args = parser.parse_args()

    started = time.time()
    with open(args.design) as handle:
        design = json.load(handle)
    name = design["top"]
    source = args.source or args.netlist

    # The checker refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    outputs = os.path.join(work, "out")
    netlist = os.path.join(inputs, "net.v")
    if os.path.realpath(args.netlist) != netlist:
        return fail(NO_PASS, f"{name}: the netlist must be {netlist}, not {args.netlist}")
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        return fail(NO_PASS, f"{name}: netlist {source} is missing or empty")
    for library in args.lib:
        if not os.path.isfile(library):
            return fail(NO_PASS, f"{name}: library {library} is missing")
    os.makedirs(outputs, exist_ok=True)
    for stale in ("report.json", "checker.log", "run.log"):
        if os.path.exists(os.path.join(outputs, stale)):
            os.remove(os.path.join(outputs, stale))

    # Reference
    run_log_path = os.path.join(outputs, "run.log")
    with open(run_log_path, "w") as log:
        status = write_reference(design, args, inputs, log)
    if status != 0:
        with open(run_log_path, errors="replace") as handle:
            for line in handle.readlines()[-20:]:
                print("  " + line.rstrip())
        return fail(NO_PASS, f"{name}: reference not written (exit {status}), see {run_log_path}")

    # Job and run
    job = os.path.join(work, "job.yaml")
    write_job(design, args, job)
    print(f"equiv: {name}: {source} against the RTL, {args.threads} threads, "
          f"wall budget {args.wall} s", flush=True)
    with open(run_log_path, "a") as log:
        log.write(f"$ {args.equiv_exe} --config job.yaml   (in {work})\n")
        log.flush()
        status = run_checker([args.equiv_exe, "--config", "job.yaml"], work, log, args.wall + WALL_GRACE)
    seconds = time.time() - started

    for line in summary_lines(run_log_path):
        print("  " + line[:400])
    if status is None:
        return fail(NO_PASS, f"{name}: stopped after {seconds:.0f} s, beyond the wall budget")
    verdict = VERDICTS.get(status, f"unknown exit {status}")
    if status == 1:
        return fail(DIFFERENCE, f"{name}: {verdict} (exit 1) after {seconds:.0f} s, see {run_log_path}")
    if status != 0:
        return fail(NO_PASS, f"{name}: {verdict} (exit {status}) after {seconds:.0f} s, see {run_log_path}")
    problem = check_pass(read_report(os.path.join(outputs, "report.json")))
    if problem:
        return fail(NO_PASS, f"{name}: exit 0 but {problem}")
    print(f"equiv: PASS: {name}: {verdict} after {seconds:.0f} s", flush=True)
    return PASS


if __name__ == "__main__":
    sys.exit(main())
