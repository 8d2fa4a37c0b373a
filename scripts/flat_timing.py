#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flat_timing.py
# Flat timing of both levels and slice port budgets
# ------------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from cell_models import LIB_GROUPS, cell_lefs  # noqa: E402
from layout_stage import (VTS, CheckError, is_clocked, is_routed, latest_stage, lefs,  # noqa: E402
                          platform_dir, write_netlist)

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SLICE_MACROS = ["fakeram_256x128", "fakeram7_128x64"]
EXTRACTOR = "OpenROAD"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def kit_libs(corner):
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    paths = []
    for vt in VTS:
        for group, date in LIB_GROUPS:
            paths.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib.gz"))
        paths.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"))
    # The SRAMs have a typical view only.
    paths += [os.path.join(lib_dir, f"{macro}.lib") for macro in SLICE_MACROS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing Liberty {', '.join(missing)}")
    return paths


def run_tool(command, script, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + [script], env=dict(os.environ, **env), stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(script)} exited {result.returncode}, see {log}")


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def spef_writer(path):
    """Design and program named in a SPEF's header."""
    fields = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r'\*(DESIGN|PROGRAM) "(.*)"', line)
            if match:
                fields[match.group(1)] = match.group(2)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or len(fields) == 2:
                break
    return fields.get("DESIGN"), fields.get("PROGRAM")


def usable_spef(level, path, def_path):
    """A routed level's SPEF counts only from OpenROAD's extractor, and only if as new as the DEF."""
    design, program = spef_writer(path)
    if design != level:
        return f"{path} is for design {design}, not {level}"
    if program != EXTRACTOR:
        return f"{path} was written by {program}, not by {EXTRACTOR}'s extractor"
    if os.path.getmtime(path) < os.path.getmtime(def_path):
        return f"{path} is older than {def_path}"
    return None


def parasitics(level, build, stage, def_path, out_dir, sta, openroad, given):
    """SPEF of one level: given, the flow's own if OpenROAD wrote it, or made here.

    Returns the path, how it was made, and the command that still has to make it.
    """
    if given:
        if not os.path.isfile(given):
            raise CheckError(f"{level}: no SPEF {given}")
        if is_routed(level, stage):
            problem = usable_spef(level, given, def_path)
            if problem:
                raise CheckError(f"{level}: {problem}")
        return given, "given", None
    os.makedirs(out_dir, exist_ok=True)
    if is_routed(level, stage):
        flow_spef = os.path.join(build, level, stage + ".spef")
        if os.path.isfile(flow_spef) and not usable_spef(level, flow_spef, def_path):
            return flow_spef, "extracted by OpenROAD in the flow", None
        spef = os.path.join(out_dir, f"{level}_{stage}_extracted.spef")
        if os.path.isfile(spef) and not usable_spef(level, spef, def_path):
            return spef, "extracted by OpenROAD here", None
        kind = "extracted by OpenROAD here"
        env = {
            "CHECK_LEFS": " ".join(lefs(level, build)),
            "CHECK_DEF": def_path,
            "CHECK_RULES": os.path.join(platform_dir(), "rcx_patterns.rules"),
            "CHECK_SPEF": spef + ".part",
        }
        job = (openroad, os.path.join(SCRIPTS, "extract_parasitics.tcl"), env,
               os.path.join(out_dir, f"{level}_{stage}_parasitics.log"), spef)
        return spef, kind, job
    spef = os.path.join(out_dir, f"{level}_{stage}_estimated.spef")
    if os.path.isfile(spef) and os.path.getmtime(spef) >= os.path.getmtime(def_path):
        return spef, "estimated from placement", None
    libs = kit_libs("SS")
    if level == "narooma_rpl":
        libs = libs + [os.path.join(build, "narooma_rpl", "views", "rpl_slice_SS.lib")]
    env = {
        "CHECK_LEFS": " ".join(lefs(level, build)),
        "CHECK_LIBS": " ".join(libs),
        "CHECK_DEF": def_path,
        "CHECK_RC": os.path.join(platform_dir(), "setRC.tcl"),
        "CHECK_SPEF": spef + ".part",
    }
    job = (sta, os.path.join(SCRIPTS, "estimate_parasitics.tcl"), env,
           os.path.join(out_dir, f"{level}_{stage}_parasitics.log"), spef)
    return spef, "estimated from placement", job


def make_parasitics(jobs):
    """Both levels' extractions side by side, one thread each."""
    def run(job):
        command, script, env, log, spef = job
        run_tool(command, script, env, log)
        if not os.path.isfile(spef + ".part"):
            raise CheckError(f"{os.path.basename(script)} wrote no {spef}.part, see {log}")
        os.replace(spef + ".part", spef)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(run, job) for job in jobs]:
            future.result()


# ------------------------------------------------------------------------------
# Slice ports and their budgets
# ------------------------------------------------------------------------------

def write_port_map(slice_netlist, path):
    """Cell pins on each slice port's net: loads of inputs, driver of outputs."""
    module = netlist.read(slice_netlist, "rpl_slice")
    on_net = module.loads_and_drivers()
    masters = {name: master for master, name, _ in module.instances}
    directions = netlist.pin_directions(cell_lefs())
    rows = []
    for port, (direction, bits) in sorted(module.ports.items()):
        if port == "core_clk":
            continue
        for bit in bits:
            pins = on_net.get(bit, [])
            if direction == "output":
                pins = [(inst, pin) for inst, pin in pins if directions.get((masters[inst], pin)) == "OUTPUT"]
            rows.append(" ".join([bit, direction] + [f"{inst}/{pin}" for inst, pin in pins]))
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return len(rows)


def slice_budgets(config):
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not entries:
        raise CheckError(f"{config}: no [[timing.port]] budgets")
    return entries


def budget_of(entries, port, mode):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", MODES):
            return entry
    raise CheckError(f"no budget for slice port {port} in {mode} mode")


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(setup|hold) worst_ps (\S+) total_ps (\S+) failing (\d+)$", line.strip())
            annotation = re.match(r"annotation unannotated_loaded (\d+) first (\S+)$", line.strip())
            if match:
                summary[match.group(1)] = {"worst": float(match.group(2)), "total": float(match.group(3)),
                                           "failing": int(match.group(4))}
            elif annotation:
                summary["unannotated"] = {"count": int(annotation.group(1)), "first": annotation.group(2)}
            else:
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
    if set(summary) != {"setup", "hold", "unannotated"}:
        raise CheckError(f"{path}: setup, hold or annotation missing")
    return summary


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in handle:
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
            rows.append(dict(zip(header, values)))
    return rows


def number(text):
    return None if text == "-" else float(text)


def reference_latency(clock_rows):
    """Mean core_clk arrival at each slice instance's registers, SRAMs left out."""
    sums = {}
    for row in clock_rows:
        if (row["clock"] != "core_clk" or row["late_ps"] == "-" or row["sink"] == "memory"
                or not row["pin"].endswith("/CLK")):
            continue
        match = re.match(r"(u_slice_\d+)/", row["pin"])
        owner = match.group(1) if match else "top"
        total, count = sums.get(owner, (0.0, 0))
        sums[owner] = (total + (float(row["late_ps"]) + float(row["early_ps"])) / 2, count + 1)
    return {owner: total / count for owner, (total, count) in sums.items()}


def interface_of(group):
    if group.startswith(("ing_", "egr_")):
        return group[:3]
    if group.startswith(("wgt_", "occ_", "cfg_")):
        return "band"
    if group == "core_rst_n":
        return "reset"
    return "test"


INTERFACES = ["ing", "egr", "band", "reset", "test"]
SPLIT = ["port", "hold", "buffer", "logic", "wire", "other"]


def top_split(row, direction, reference):
    """The top's side of one port bit's flat path, and where its clock lands.

    clock is the capture clock at the path's end (outputs) or the launch at its
    start with the external delay or clock-to-output (inputs), against the
    slice instance's mean register arrival.
    """
    if row["start_ps"] == "-":
        return None
    values = {name: float(row[f"{name}_ps"]) for name in ["start", "capture"] + SPLIT}
    clock = values["capture" if direction == "output" else "start"] - reference
    return {"bit": row["bit"], "clock_ps": clock, "hold_cells": int(row["hold_cells"]),
            "startpoint": row["startpoint"], **{f"{name}_ps": values[name] for name in SPLIT}}


def port_table(port_rows, alone_rows, side_rows, budgets, mode, references):
    """Worst of each port group per instance, with the margin to the slice budget.

    The margin of a bit is its flat slack less the slack that the slice alone
    has through the same pins under its own constraints, for setup and hold.
    """
    alone = {row["port"]: row for row in alone_rows}
    sides = {(row["instance"], row["port"], row["check"]): row for row in side_rows}
    table = {}
    for row in port_rows:
        instance, port, direction = row["instance"], row["port"], row["direction"]
        if instance not in references:
            raise CheckError(f"no clock arrival at the registers of {instance}")
        if port not in alone:
            raise CheckError(f"no slack of the slice alone for {port}")
        group = re.sub(r"\[\d+\]$", "", port)
        entry = budget_of(budgets, group, mode)
        key = (instance, group)
        current = table.setdefault(key, {"instance": instance, "port": group, "direction": direction,
                                         "interface": interface_of(group), "bits": 0,
                                         "budget_ps": entry[f"{direction}_ns"][1] * 1000, "short_bits": 0})
        current["bits"] += 1
        short = False
        margins = []
        for check in ("setup", "hold"):
            flat, own = number(row[f"{check}_ps"]), number(alone[port][f"{check}_ps"])
            margin = None if flat is None or own is None else flat - own
            short |= margin is not None and margin < 0
            margins.append(margin)
            for name, value in ((f"{check}_ps", flat), (f"{check}_slice_ps", own), (f"{check}_margin_ps", margin)):
                if value is not None and (current.get(name) is None or value < current[name]):
                    current[name] = value
                current.setdefault(name, None)
        # A bit's setup and hold margins together bound how far a delay on
        # the top's side can move it: a positive sum leaves room for both.
        window = None if None in margins else sum(margins)
        if window is not None and (current.get("window_ps") is None or window < current["window_ps"]):
            current["window_ps"] = window
        current.setdefault("window_ps", None)
        current["short_bits"] += short
    for (instance, group), current in table.items():
        for check in ("setup", "hold"):
            current[f"{check}_split"] = None
            if current[f"{check}_margin_ps"] is None:
                continue
            if (instance, group, check) not in sides:
                raise CheckError(f"no top-side split for {instance}/{group} {check}")
            current[f"{check}_split"] = top_split(sides[(instance, group, check)], current["direction"],
                                                  references[instance])
    return list(table.values())


def interface_table(ports):
    """Worst slack and margin of each interface per instance."""
    table = {}
    for row in ports:
        current = table.setdefault((row["instance"], row["interface"]), {})
        for name in ("setup_ps", "setup_margin_ps", "hold_ps", "hold_margin_ps"):
            if row[name] is not None and (current.get(name) is None or row[name] < current[name]):
                current[name] = row[name]
    return table


def show(value):
    return "untimed" if value is None else f"{value:.1f}"


def split_lines(name, result):
    """Each port group short of its budget, with the top's side of its worst bit."""
    lines = []
    for row in sorted(result["ports"], key=lambda row: (row["instance"], row["port"])):
        for check in ("setup", "hold"):
            margin = row[f"{check}_margin_ps"]
            split = row[f"{check}_split"]
            if margin is None or margin >= 0:
                continue
            lines.append(f"{name:<9} {row['instance']:<10} {split['bit']:<20} {check:<5} {margin:>7.1f} "
                         f"{split['clock_ps']:>7.1f} " + " ".join(f"{split[f'{part}_ps']:>6.1f}" for part in SPLIT)
                         + f" {split['hold_cells']:>5} {row['short_bits']:>5}  {split['startpoint']}")
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its eight slices")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--sta", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--openroad", default="openroad -threads 1 -no_init -no_splash -exit")
    parser.add_argument("--slice-stage")
    parser.add_argument("--top-stage")
    parser.add_argument("--slice-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the top's own")
    parser.add_argument("--slice-config", default="signoff/rpl_slice.toml")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(os.path.join(args.out, "result.json")):
        os.remove(os.path.join(args.out, "result.json"))
    sta = shlex.split(args.sta)
    openroad = shlex.split(args.openroad)
    sdc = {mode: f"constraints/narooma_rpl_{mode}.sdc" for mode in MODES}
    slice_sdc = {mode: f"constraints/rpl_slice_{mode}.sdc" for mode in MODES}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in sdc:
            print(f"FAIL flat timing: unknown mode in --sdc {item}")
            return 1
        sdc[mode] = path

    results = {}
    try:
        budgets = slice_budgets(args.slice_config)
        stages = {}
        layouts = {}
        netlists = {}
        spefs = {}
        for level, wanted, given in (("rpl_slice", args.slice_stage, args.slice_spef),
                                     ("narooma_rpl", args.top_stage, args.top_spef)):
            stage, def_path = latest_stage(level, args.build, wanted)
            stages[level] = stage
            layouts[level] = {"def": os.path.abspath(def_path), "mtime": os.path.getmtime(def_path)}
            netlists[level] = write_netlist(level, args.build, stage, def_path,
                                            os.path.join(args.build, "checks", "netlists"), openroad)
            spefs[level] = parasitics(level, args.build, stage, def_path,
                                      os.path.join(args.build, "checks", "parasitics"), sta, openroad, given)
        make_parasitics([job for _, _, job in spefs.values() if job])
        for level, (spef, _, _) in spefs.items():
            problem = is_routed(level, stages[level]) and usable_spef(level, spef, layouts[level]["def"])
            if problem:
                raise CheckError(f"{level}: {problem}")
        propagated = all(is_clocked(level, stage) for level, stage in stages.items())
        port_map = os.path.join(args.out, "slice_ports.txt")
        port_count = write_port_map(netlists["rpl_slice"], port_map)
        for path in list(sdc.values()) + list(slice_sdc.values()):
            if not os.path.isfile(path):
                raise CheckError(f"no SDC {path}")

        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                prefix = os.path.abspath(os.path.join(args.out, name))
                alone = os.path.abspath(os.path.join(args.out, f"slice_{name}"))
                env = {
                    "CHECK_LIBS": " ".join(kit_libs(corner)),
                    "CHECK_SLICE_NETLIST": netlists["rpl_slice"],
                    "CHECK_SLICE_SPEF": spefs["rpl_slice"][0],
                    "CHECK_PROPAGATED": "1" if propagated else "0",
                    "CHECK_PORTS": port_map,
                }
                for path in (prefix, alone):
                    for suffix in (".summary", ".ports.tsv", ".sides.tsv", ".clocks.tsv"):
                        if os.path.exists(path + suffix):
                            os.remove(path + suffix)

                # The slice alone, as at its own sign-off
                run_tool(sta, os.path.join(SCRIPTS, "flat_timing.tcl"),
                         dict(env, CHECK_TOP_NETLIST="", CHECK_SDC=slice_sdc[mode], CHECK_OUT=alone), alone + ".log")
                alone_summary = read_summary(alone + ".summary")
                alone_rows = read_tsv(alone + ".ports.tsv", ["instance", "port", "direction", "setup_ps"])
                if len(alone_rows) != port_count:
                    raise CheckError(f"slice {name}: {len(alone_rows)} port rows, not {port_count}")

                # Top and slices flat
                run_tool(sta, os.path.join(SCRIPTS, "flat_timing.tcl"),
                         dict(env, CHECK_TOP_NETLIST=netlists["narooma_rpl"], CHECK_TOP_SPEF=spefs["narooma_rpl"][0],
                              CHECK_SDC=sdc[mode], CHECK_ALONE=alone + ".ports.tsv", CHECK_OUT=prefix),
                         prefix + ".log")
                summary = read_summary(prefix + ".summary")
                clock_rows = read_tsv(prefix + ".clocks.tsv", ["clock", "pin", "late_ps", "early_ps", "sink"])
                port_rows = read_tsv(prefix + ".ports.tsv", ["instance", "port", "direction", "setup_ps"])
                side_rows = read_tsv(prefix + ".sides.tsv", ["instance", "port", "check", "bit", "start_ps"])
                if len(port_rows) != 8 * port_count:
                    raise CheckError(f"{name}: {len(port_rows)} port rows, not {8 * port_count}")
                references = reference_latency(clock_rows)
                table = port_table(port_rows, alone_rows, side_rows, budgets, mode, references)
                results[name] = {"summary": summary, "slice_summary": alone_summary, "ports": table,
                                 "references": references}
    except (CheckError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL flat timing: {error}")
        return 1

    # Tables
    problems = []
    lines = []
    for name, result in results.items():
        summary = result["summary"]
        for check in ("setup", "hold"):
            if summary[check]["worst"] < 0:
                problems.append(f"{name} {check} {summary[check]['worst']:.1f} ps")
        # Without parasitics the slacks below mean little, so this leads the list.
        for level, counted in (("flat", summary), ("slice alone", result["slice_summary"])):
            if counted["unannotated"]["count"]:
                problems.insert(0, f"{name} {level}: {counted['unannotated']['count']} loaded nets without "
                                   f"parasitics, first driven by {counted['unannotated']['first']}")
        lines.append(f"== {name}: setup {summary['setup']['worst']:.1f} ps (TNS {summary['setup']['total']:.1f}, "
                     f"{summary['setup']['failing']} endpoints), hold {summary['hold']['worst']:.1f} ps "
                     f"({summary['hold']['failing']} endpoints)")
        for instance in sorted({row["instance"] for row in result["ports"]}):
            lines.append("")
            lines.append(f"{instance} (clock reference {result['references'][instance]:.1f} ps)")
            lines.append(f"  {'port':<16} {'dir':<6} {'bits':>4} {'budget':>7} {'setup':>8} {'slice':>8} {'margin':>8} "
                         f"{'hold':>8} {'slice':>8} {'margin':>8} {'short':>5}")
            for row in sorted((row for row in result["ports"] if row["instance"] == instance),
                              key=lambda row: row["port"]):
                lines.append(f"  {row['port']:<16} {row['direction']:<6} {row['bits']:>4} {row['budget_ps']:>7.0f} "
                             f"{show(row['setup_ps']):>8} {show(row['setup_slice_ps']):>8} "
                             f"{show(row['setup_margin_ps']):>8} {show(row['hold_ps']):>8} "
                             f"{show(row['hold_slice_ps']):>8} {show(row['hold_margin_ps']):>8} {row['short_bits']:>5}")
                for column in ("setup_margin_ps", "hold_margin_ps"):
                    if row[column] is not None and row[column] < 0:
                        problems.append(f"{name} {instance}/{row['port']} {column.split('_')[0]} over budget "
                                        f"by {-row[column]:.1f} ps")
        lines.append("")
        timed = [row for row in result["ports"] if row["setup_ps"] is not None]
        if not timed:
            problems.append(f"{name}: no slice port timed")
    with open(os.path.join(args.out, "ports.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Interfaces per instance, every run
    interfaces = {name: interface_table(result["ports"]) for name, result in results.items()}
    instances = sorted({instance for table in interfaces.values() for instance, _ in table})
    lines = []
    for instance in instances:
        references = ", ".join(f"{name} {result['references'][instance]:.1f}" for name, result in results.items())
        lines.append(f"{instance} (mean register arrival {references} ps)")
        lines.append(f"  {'interface':<10} {'run':<9} {'setup':>8} {'margin':>8} {'hold':>8} {'margin':>8}")
        for interface in INTERFACES:
            for name, table in interfaces.items():
                row = table.get((instance, interface), {})
                lines.append(f"  {interface:<10} {name:<9} {show(row.get('setup_ps')):>8} "
                             f"{show(row.get('setup_margin_ps')):>8} {show(row.get('hold_ps')):>8} "
                             f"{show(row.get('hold_margin_ps')):>8}")
        lines.append("")
    with open(os.path.join(args.out, "interfaces.txt"), "w") as handle:
        handle.write("\n".join(lines))

    # Where the top's side of each short port group spends its time
    lines = [f"{'run':<9} {'instance':<10} {'worst bit':<20} {'check':<5} {'margin':>7} {'clock':>7} "
             + " ".join(f"{part:>6}" for part in SPLIT) + f" {'holds':>5} {'short':>5}  start"]
    for name, result in results.items():
        lines += split_lines(name, result)
    window_lines = [f"{'run':<9} {'instance':<10} {'port':<18} {'setup':>8} {'hold':>8} {'window':>8} {'short':>5}"]
    for name, result in results.items():
        for row in sorted(result["ports"], key=lambda row: (row["instance"], row["port"])):
            if not row["short_bits"]:
                continue
            window_lines.append(f"{name:<9} {row['instance']:<10} {row['port']:<18} "
                                f"{show(row['setup_margin_ps']):>8} {show(row['hold_margin_ps']):>8} "
                                f"{show(row['window_ps']):>8} {row['short_bits']:>5}")
    with open(os.path.join(args.out, "windows.txt"), "w") as handle:
        handle.write("Short port groups: least margin of any bit, and least setup plus hold margin of one bit (ps)\n")
        handle.write("\n".join(window_lines) + "\n")
    with open(os.path.join(args.out, "shortfall.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    seconds = time.time() - started
    print(f"slice {stages['rpl_slice']} ({spefs['rpl_slice'][1]}), top {stages['narooma_rpl']} "
          f"({spefs['narooma_rpl'][1]}), {'propagated' if propagated else 'ideal'} clocks")
    print(f"{'run':<11} {'setup':>9} {'TNS':>10} {'fails':>6} {'hold':>8} {'fails':>6} {'slice setup':>12} "
          f"{'slice hold':>11} {'worst port margin':>18} {'short bits':>11}")
    for name, result in results.items():
        summary = result["summary"]
        margins = [row["setup_margin_ps"] for row in result["ports"] if row["setup_margin_ps"] is not None]
        margins += [row["hold_margin_ps"] for row in result["ports"] if row["hold_margin_ps"] is not None]
        short = sum(row["short_bits"] for row in result["ports"])
        print(f"{name:<11} {summary['setup']['worst']:>9.1f} {summary['setup']['total']:>10.1f} "
              f"{summary['setup']['failing']:>6} {summary['hold']['worst']:>8.1f} {summary['hold']['failing']:>6} "
              f"{result['slice_summary']['setup']['worst']:>12.1f} {result['slice_summary']['hold']['worst']:>11.1f} "
              f"{min(margins):>18.1f} {short:>11}")
    print()
    print("Worst slice port of each interface over both modes and corners (ps; margin: flat slack less the "
          "slice's own)")
    print(f"{'instance':<10} {'interface':<10} {'setup':>8} {'run':<9} {'margin':>8} {'hold':>8} {'run':<9} {'margin':>8}")
    for instance in instances:
        for interface in INTERFACES:
            worst = {}
            for name, table in interfaces.items():
                row = table.get((instance, interface), {})
                for column in ("setup_ps", "setup_margin_ps", "hold_ps", "hold_margin_ps"):
                    if row.get(column) is not None and (column not in worst or row[column] < worst[column][0]):
                        worst[column] = (row[column], name)
            cells = []
            for column in ("setup_ps", "setup_margin_ps", "hold_ps", "hold_margin_ps"):
                value, run = worst.get(column, (None, "-"))
                cells.append(f"{show(value):>8}" + (f" {run:<9}" if not column.endswith("margin_ps") else ""))
            print(f"{instance:<10} {interface:<10} " + " ".join(cells))
    print(f"Tables: {os.path.join(args.out, 'interfaces.txt')}, ports.txt, shortfall.txt, windows.txt")
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump({"stages": stages, "layouts": layouts,
                   "parasitics": {level: kind for level, (_, kind, _) in spefs.items()},
                   "propagated": propagated, "runs": results, "problems": problems,
                   "seconds": round(seconds, 1)}, handle, indent=1)
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        print(f"FAIL flat timing: {len(problems)} misses ({seconds:.0f} s)")
        return 1
    print(f"PASS flat timing ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
