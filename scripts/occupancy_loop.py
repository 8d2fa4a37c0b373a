#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# occupancy_loop.py
# Register stages of the occupancy loop in the netlists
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
from layout_stage import CheckError, latest_stage, lefs, write_netlist  # noqa: E402

LOOP_LIMIT = 8
MAX_LEVELS = 16
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|DFFASR|DHL|DLL)")
DATA_PINS = {"D"}
PICK = r"^u_copy_scheduler\.(deficit_q|positive_q|last_pick_q|pointer_q)\["
OCCUPANCY_PORTS = ("occ_write_mask", "occ_read_valid", "occ_read_target")
WEIGHT_PORTS = ("wgt_weight", "wgt_rate_ok")


class Graph:
    """Data paths of one module, from net to the registers that they reach."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.masters = {name: master for master, name, _ in module.instances}
        self.pins = {name: pins for _, name, pins in module.instances}
        self.outputs = {}
        for master, name, pins in module.instances:
            nets = []
            for pin, net in pins.items():
                bits = [(f"{pin}[{index}]", bit) for index, bit in enumerate(net)] if isinstance(net, list) else [(pin, net)]
                for bit_pin, bit_net in bits:
                    if bit_net and self.direction(name, bit_pin) == "OUTPUT":
                        nets.append(bit_net)
            self.outputs[name] = nets
        self.on_net = module.loads_and_drivers()

    def direction(self, inst, pin):
        master = self.masters[inst]
        found = self.directions.get((master, pin))
        if found is None:
            raise CheckError(f"{self.module.name}: no direction for {master} pin {pin}")
        return found

    def reach(self, nets):
        """Registers, and pins of macros and clock gates, reached through logic."""
        registers, stops = set(), set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.on_net.get(net, []):
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.masters[inst]
                if REGISTER.match(master):
                    if pin in DATA_PINS:
                        registers.add(inst)
                elif master.startswith(("ICG", "fakeram", "rpl_slice")):
                    stops.add((inst, re.sub(r"\[\d+\]$", "", pin)))
                else:
                    stack.extend(self.outputs[inst])
        return registers, stops

    def levels(self, nets, done):
        """Register count to the first level at which done(registers, stops) holds."""
        registers, stops = self.reach(nets)
        if done(set(), stops):
            return 0
        visited = set()
        for level in range(1, MAX_LEVELS + 1):
            if done(registers, set()):
                return level
            visited |= registers
            following = set()
            reached_stops = set()
            for register in registers:
                more, stop = self.reach(self.outputs[register])
                following |= more
                reached_stops |= stop
            if done(set(), reached_stops):
                return level
            registers = following - visited
            if not registers:
                return None
        return None


def port_nets(module, prefixes):
    nets = []
    for port, (direction, bits) in module.ports.items():
        if port.startswith(prefixes):
            nets += bits
    return nets


def main():
    parser = argparse.ArgumentParser(description="Register stages of the occupancy loop")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/occupancy_loop")
    parser.add_argument("--openroad", default="openroad -threads 1 -no_init -no_splash -exit")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-stage")
    parser.add_argument("--top-stage")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    openroad = shlex.split(args.openroad)
    rows = []
    try:
        sources = {}
        paths = {}
        levels = (("rpl_slice", args.slice_netlist, args.slice_stage),
                  ("narooma_rpl", args.top_netlist, args.top_stage))
        for level, given, wanted in levels:
            stage, def_path = latest_stage(level, args.build, wanted)
            paths[level] = given or write_netlist(level, args.build, stage, def_path,
                                                  os.path.join(args.build, "checks", "netlists"), openroad)
            sources[level] = paths[level]
        directions = netlist.pin_directions(lefs("rpl_slice", args.build) + lefs("narooma_rpl", args.build))
        slice_module = netlist.read(paths["rpl_slice"], "rpl_slice")
        top_module = netlist.read(paths["narooma_rpl"], "narooma_rpl")
        slice_graph = Graph(slice_module, directions)
        top_graph = Graph(top_module, directions)

        # Slice output: each occ_ port is driven through buffers from a register
        for net in port_nets(slice_module, OCCUPANCY_PORTS):
            for depth in range(8):
                drivers = [inst for inst, pin in slice_graph.on_net.get(net, [])
                           if slice_graph.direction(inst, pin) == "OUTPUT"]
                if len(drivers) != 1:
                    raise CheckError(f"slice net {net} has {len(drivers)} drivers")
                master = slice_graph.masters[drivers[0]]
                if REGISTER.match(master):
                    break
                if not re.match(r"^(BUF|HB|INV)", master):
                    raise CheckError(f"slice net {net} is driven by logic ({master} {drivers[0]})")
                net = slice_graph.pins[drivers[0]]["A"]
            else:
                raise CheckError(f"slice net {net} is driven through more than 8 buffers")

        # Slice input: weight ports to the pick registers
        pick = re.compile(PICK)
        inside = {}
        for group in WEIGHT_PORTS:
            inside[group] = slice_graph.levels(port_nets(slice_module, (group,)),
                                               lambda registers, stops: any(pick.match(r) for r in registers))
            if inside[group] is None:
                raise CheckError(f"{group} reaches no pick register within {MAX_LEVELS} stages")

        # Top: each slice's occ_ pins back to its own wgt_ pins
        slices = sorted({name for master, name, _ in top_module.instances if master == "rpl_slice"})
        if len(slices) != 8:
            raise CheckError(f"{len(slices)} slice instances in the top netlist, not 8")
        instances = {name: pins for _, name, pins in top_module.instances}
        for name in slices:
            start = []
            for port in OCCUPANCY_PORTS:
                net = instances[name][port]
                start += net if isinstance(net, list) else [net]
            for group in WEIGHT_PORTS:
                top_stages = top_graph.levels([net for net in start if net],
                                              lambda registers, stops: (name, group) in stops)
                if top_stages is None:
                    raise CheckError(f"{name}: occ_ pins reach no {group} pin within {MAX_LEVELS} stages")
                total = 1 + top_stages + inside[group]
                rows.append({"instance": name, "weights": group, "slice_output": 1, "top": top_stages,
                             "slice_input": inside[group], "total": total, "pass": total <= LOOP_LIMIT})
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL occupancy loop: {error}")
        return 1

    seconds = time.time() - started
    print(f"{'instance':<10} {'path to':<12} {'slice out':>9} {'top':>4} {'slice in':>8} {'total':>6}  result")
    for row in rows:
        print(f"{row['instance']:<10} {row['weights']:<12} {row['slice_output']:>9} {row['top']:>4} "
              f"{row['slice_input']:>8} {row['total']:>6}  {'pass' if row['pass'] else 'FAIL'}")
    for level, path in sources.items():
        print(f"{level}: {path}")
    with open(os.path.join(args.out, "result.json"), "w") as handle:
        json.dump({"sources": sources, "rows": rows, "seconds": round(seconds, 1)}, handle, indent=1)
    worst = max(row["total"] for row in rows)
    if not all(row["pass"] for row in rows):
        print(f"FAIL occupancy loop: {worst} register stages, limit {LOOP_LIMIT} ({seconds:.0f} s)")
        return 1
    print(f"PASS occupancy loop: at most {worst} register stages, limit {LOOP_LIMIT} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
