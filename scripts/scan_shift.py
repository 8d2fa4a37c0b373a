#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain of both levels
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
from layout_stage import CheckError, latest_stage, write_netlist  # noqa: E402

SLICE_CHAINS = 4
TOP_CHAINS = 36
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv"]


# ------------------------------------------------------------------------------
# Chain lengths as stitched
# ------------------------------------------------------------------------------

def slice_lengths(report):
    if not os.path.isfile(report):
        raise CheckError(f"no slice chain report {report}")
    counts = {}
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f"{report}:{number}: unparsed line '{line.strip()}'")
            counts[int(words[0])] = counts.get(int(words[0]), 0) + 1
    if sorted(counts) != list(range(SLICE_CHAINS)):
        raise CheckError(f"{report}: chains {sorted(counts)}, not 0..{SLICE_CHAINS - 1}")
    return counts


def top_lengths(report, slice_counts):
    if not os.path.isfile(report):
        raise CheckError(f"no top chain report {report}")
    counts = {}
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops\b", line)
            if not match:
                raise CheckError(f"{report}:{number}: unparsed line '{line.strip()}'")
            counts[int(match.group(1))] = int(match.group(3))
    if sorted(counts) != list(range(32, TOP_CHAINS)):
        raise CheckError(f"{report}: top chains {sorted(counts)}, not 32..35")
    # The slice chains pass through the top with no top flop on them.
    for slice_index in range(8):
        for chain in range(SLICE_CHAINS):
            counts[SLICE_CHAINS * slice_index + chain] = slice_counts[chain]
    return counts


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist}: no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(1), re.M):
        high = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        for name in names.replace(",", " ").split():
            ports.append((direction, name.strip(), high))
    if not ports:
        raise CheckError(f"{netlist}: module {module} has no ports")
    return ports


def write_bench(path, module, ports, chains, cycles):
    names = {name: (direction, width) for direction, name, width in ports}
    # The slice reads no test_mode and has no such port; the top's is held high.
    for needed in ("core_clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise CheckError(f"{module} has no port {needed}")
    if names["scan_in"][1] != chains or names["scan_out"][1] != chains:
        raise CheckError(f"{module}: scan ports are {names['scan_in'][1]} wide, not {chains}")

    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "ctrl_rst_n": "1'b1"}
    clocks = [name for name in ("core_clk", "ctrl_clk") if name in names]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  logic [{chains - 1}:0] scan_in;",
        f"  wire  [{chains - 1}:0] scan_out;",
        f"  logic [{chains - 1}:0] sampled;",
    ]
    lines += [f"  logic {name} = 1'b0;" for name in clocks]
    connections = []
    for direction, name, width in ports:
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = held.get(name, f"{width}'b0")
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines += ["", f"  {module} dut (", ",\n".join(connections), "  );", ""]
    # Both clocks run at the shift period, in phase
    for name in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};")
    lines += [
        "",
        "  initial begin",
        "    scan_in = '0;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      sampled = scan_out;",
        f"      for (int chain = 0; chain < {chains}; chain++) scan_in[chain] = $urandom_range(1, 0);",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Simulation and measurement
# ------------------------------------------------------------------------------

def simulate(template, top, files, folder, label):
    file_list = os.path.join(folder, f"{label}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(template.format(top=top, files=file_list))
    log = os.path.join(folder, f"{label}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        raise CheckError(f"{label}: simulator exited {result.returncode}, see {log}")
    return log


def read_streams(log, chains, cycles):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    done = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 4 or len(words[2]) != chains or len(words[3]) != chains:
                    raise CheckError(f"{log}: unparsed line '{line.strip()}'")
                for chain in range(chains):
                    inputs[chain].append(words[2][chains - 1 - chain])
                    outputs[chain].append(words[3][chains - 1 - chain].lower())
    if not done or len(inputs[0]) != cycles:
        raise CheckError(f"{log}: the run stopped after {len(inputs[0])} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(stream_in, stream_out, least_window=64):
    """Every (delay, inverted) at which the output repeats the input."""
    cycles = len(stream_in)
    found = []
    for delay in range(1, cycles - least_window):
        tail = stream_out[delay:]
        if tail == stream_in[:cycles - delay]:
            found.append((delay, False))
        elif tail == invert(stream_in[:cycles - delay]):
            found.append((delay, True))
    return found


def check_level(label, expected, stream_in, stream_out):
    rows = []
    for chain in sorted(expected):
        length = expected[chain]
        inverted = length % 2 == 1
        found = measure(stream_in[chain], stream_out[chain])
        unknown = sum(1 for bit in stream_out[chain][length:] if bit not in "01")
        passed = found == [(length, inverted)] and unknown == 0
        measured = ", ".join(f"{delay}{' inv' if flip else ''}" for delay, flip in found) or "none"
        rows.append({"level": label, "chain": chain, "expected": length, "inverted": inverted,
                     "measured": measured, "unknown_after": unknown, "pass": passed})
    return rows


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of both levels")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--simulator", required=True, help="command template with {top} and {files}")
    parser.add_argument("--openroad", default="openroad -threads 1 -no_init -no_splash -exit")
    parser.add_argument("--slice-stage")
    parser.add_argument("--top-stage")
    parser.add_argument("--slice-netlist", help="netlist to simulate in place of the stage's")
    parser.add_argument("--top-netlist", help="netlist to simulate in place of the stage's")
    parser.add_argument("--level", choices=["both", "rpl_slice"], default="both")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    openroad = shlex.split(args.openroad)
    rows = []
    sources = {}
    try:
        models = cell_models.build(os.path.join(args.build, "checks", "models"))
        srams = [os.path.abspath(path) for path in SRAM_MODELS]
        for path in srams:
            if not os.path.isfile(path):
                raise CheckError(f"no SRAM model {path}")
        slice_counts = slice_lengths(os.path.join(args.build, "rpl_slice", "reports", "scan_chains.txt"))

        # Slice alone
        stage, def_path = latest_stage("rpl_slice", args.build, args.slice_stage)
        slice_netlist = args.slice_netlist or write_netlist(
            "rpl_slice", args.build, stage, def_path, os.path.join(args.build, "checks", "netlists"), openroad)
        sources["rpl_slice"] = f"{stage} ({slice_netlist})"
        cycles = max(slice_counts.values()) + EXTRA_CYCLES
        bench = os.path.join(args.out, "slice_tb.sv")
        write_bench(bench, "rpl_slice", module_ports(slice_netlist, "rpl_slice"), SLICE_CHAINS, cycles)
        log = simulate(args.simulator, "scan_shift_tb",
                       [bench, os.path.abspath(slice_netlist), models] + srams, args.out, "slice")
        stream_in, stream_out = read_streams(log, SLICE_CHAINS, cycles)
        rows += check_level("rpl_slice", slice_counts, stream_in, stream_out)

        # Top with the eight slice netlists inside
        if args.level == "both":
            top_counts = top_lengths(os.path.join(args.build, "narooma_rpl", "reports", "3_scan_chains.txt"),
                                     slice_counts)
            stage, def_path = latest_stage("narooma_rpl", args.build, args.top_stage)
            top_netlist = args.top_netlist or write_netlist(
                "narooma_rpl", args.build, stage, def_path, os.path.join(args.build, "checks", "netlists"), openroad)
            sources["narooma_rpl"] = f"{stage} ({top_netlist})"
            cycles = max(top_counts.values()) + EXTRA_CYCLES
            bench = os.path.join(args.out, "top_tb.sv")
            write_bench(bench, "narooma_rpl", module_ports(top_netlist, "narooma_rpl"), TOP_CHAINS, cycles)
            log = simulate(args.simulator, "scan_shift_tb",
                           [bench, os.path.abspath(top_netlist), os.path.abspath(slice_netlist), models] + srams,
                           args.out, "top")
            stream_in, stream_out = read_streams(log, TOP_CHAINS, cycles)
            rows += check_level("narooma_rpl", top_counts, stream_in, stream_out)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    print(f"{'level':<12} {'chain':>5} {'flops':>6} {'inverts':>7} {'measured':>12} {'unknown':>7}  result")
    for row in rows:
        print(f"{row['level']:<12} {row['chain']:>5} {row['expected']:>6} {'yes' if row['inverted'] else 'no':>7} "
              f"{row['measured']:>12} {row['unknown_after']:>7}  {'pass' if row['pass'] else 'FAIL'}")
    failed = [row for row in rows if not row["pass"]]
    seconds = time.time() - started
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump({"sources": sources, "chains": rows, "failed": len(failed), "seconds": round(seconds, 1)},
                  handle, indent=1)
    for level, source in sources.items():
        print(f"{level}: {source}")
    if failed:
        print(f"FAIL scan shift: {len(failed)} of {len(rows)} chains ({seconds:.0f} s)")
        return 1
    print(f"PASS scan shift: {len(rows)} chains at both levels ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
