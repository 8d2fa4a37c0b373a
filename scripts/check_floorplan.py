#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of both levels
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SLICE_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
SLICE_ASPECT = 2.5
ASPECT_TOLERANCE = 0.1
CHANNEL_MAX_UM = 12.0
SLICE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
SLICE_CHAINS = 4
TOP_PORT_CHAINS = 36
TOP_CORE_CHAINS = (32, 33, 34)
TOP_CTRL_CHAINS = (35,)
UPPER_SLICES = ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"]
LOWER_SLICES = ["u_slice_4", "u_slice_5", "u_slice_6", "u_slice_7"]

SOUTH_PREFIXES = ("occ_", "wgt_", "cfg_", "core_clk", "core_rst_n", "scan_", "test_mode")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Def:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu,
                              int(count_x) * int(step_x) / self.dbu, site))
        self.components = {}
        body = section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+[^;+]*)*)\s*;", body):
            name, master, options = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", options)
            region = re.search(r"\+\s+REGION\s+(\S+)", options)
            entry = {"master": master, "region": region.group(1) if region else None}
            if place:
                entry["x"] = int(place.group(2)) / self.dbu
                entry["y"] = int(place.group(3)) / self.dbu
                entry["orient"] = place.group(4)
            self.components[unescape(name)] = entry
        self.pins = {}
        body = section(text, "PINS")
        for chunk in body.split(";"):
            head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", chunk)
            if not head:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", chunk)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            use = re.search(r"\+\s+USE\s+(\S+)", chunk)
            self.pins[unescape(head.group(1))] = {
                "net": unescape(head.group(2)),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        body = section(text, "NETS")
        for chunk in re.split(r";\s*\n", body):
            head = re.search(r"^\s*-\s+(\S+)", chunk)
            if not head:
                continue
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", chunk)
                           if not re.fullmatch(r"-?\d+|\*", inst)]
            self.nets[unescape(head.group(1))] = connections
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
        self.regions = {}
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)",
                                 section(text, "REGIONS")):
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            self.regions[match.group(1)] = [tuple(int(value) / self.dbu for value in box) for box in boxes]
        self.groups = {}
        for match in re.finditer(r"-\s+(\S+)((?:\s+[^+;\s]+)*)\s*((?:\+[^;]*)?);", section(text, "GROUPS")):
            region = re.search(r"REGION\s+(\S+)", match.group(3))
            self.groups[match.group(1)] = {"members": [unescape(word) for word in match.group(2).split()],
                                           "region": region.group(1) if region else None}
        self.pin_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_of[connection] = net

    def net_of(self, inst, pin):
        return self.pin_of.get((inst, pin))


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 0


# ------------------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------------------

def make_setting(text, name):
    match = re.search(r"^\s*%s=(\S*)" % name, text, re.M)
    return match.group(1) if match else None


def tcl_setting(text, name):
    match = re.search(r"^set\s+%s\s+(\S+)" % name, text, re.M)
    return match.group(1) if match else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        mark = "pass" if passed else "FAIL"
        print(f"{mark}  {label}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failures += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def rows_clear_of(def_file, boxes, halo_x, halo_y):
    row_height = 0.27
    for x, y, width, _ in def_file.rows:
        row = (x, y, x + width, y + row_height)
        for box in boxes:
            grown = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
            if overlaps(row, grown):
                return False
    return True


def pin_side(def_file, pin):
    x0, y0, x1, y1 = def_file.die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x0) < 0.5:
        return "west"
    if abs(pin["x"] - x1) < 0.5:
        return "east"
    if abs(pin["y"] - y0) < 0.5:
        return "south"
    if abs(pin["y"] - y1) < 0.5:
        return "north"
    return "inside"


def clock_port(def_file, inst, depth=0):
    """Port that clocks an instance, through clock gates and buffers."""
    net = def_file.net_of(inst, "CLK")
    while net is not None and depth < 16:
        ports = [pin for pin, entry in def_file.pins.items() if entry["net"] == net]
        if ports:
            return ports[0]
        driver = None
        for owner, pin in def_file.nets.get(net, []):
            master = def_file.components.get(owner, {}).get("master", "")
            if (pin == "GCLK" and master.startswith("ICG")) or (pin == "Y" and PASS_THROUGH.match(master)):
                driver = owner
        if driver is None:
            return None
        master = def_file.components[driver]["master"]
        net = def_file.net_of(driver, "CLK" if master.startswith("ICG") else "A")
        depth += 1
    return None


def buffer_tree(def_file, net):
    """Pins reached from a net through buffers and inverters."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in def_file.nets.get(net, []):
            master = def_file.components.get(inst, {}).get("master", "")
            if pin == "A" and PASS_THROUGH.match(master):
                pending.append(def_file.net_of(inst, "Y"))
            else:
                reached.append((inst, pin))
    return reached, seen


def follow_chain(def_file, start_net, stop_pins, limit=200000):
    """Flops from a net to a port or block pin, passing buffers; None if it breaks or forks."""
    port_nets = {}
    for name, entry in def_file.pins.items():
        port_nets.setdefault(entry["net"], []).append(("PIN", name))
    flops = []
    net = start_net
    while len(flops) < limit:
        reached, nets = buffer_tree(def_file, net)
        for tree_net in nets:
            reached += port_nets.get(tree_net, [])
        stops = [pin for pin in reached if pin in stop_pins]
        steps = [inst for inst, pin in reached
                 if pin == "SI" and def_file.components.get(inst, {}).get("master", "").startswith("SDFH")]
        if stops and not steps:
            return flops, stops[0]
        if len(steps) != 1 or steps[0] in flops:
            return None, None
        flops.append(steps[0])
        net = def_file.net_of(steps[0], "QN")
    return None, None


def port_net(def_file, name):
    return def_file.pins.get(name, {}).get("net")


def check_slice(report, def_file, sizes, settings_text, floorplan_def):
    x0, y0, x1, y1 = def_file.die

    # Outline and utilization
    utilization = make_setting(settings_text, "UTILIZATION")
    aspect = make_setting(settings_text, "ASPECT_RATIO")
    report.check(utilization is not None and abs(float(utilization) - SLICE_UTILIZATION) < 1e-9,
                 "slice utilization setting", f"{utilization} (target {SLICE_UTILIZATION})")
    core_rows = floorplan_def.rows
    core_x0 = min(row[0] for row in core_rows)
    core_x1 = max(row[0] + row[2] for row in core_rows)
    core_y0 = min(row[1] for row in core_rows)
    core_y1 = max(row[1] for row in core_rows) + 0.27
    macros = {name: entry for name, entry in floorplan_def.components.items()
              if entry["master"].startswith("fakeram")}
    macro_boxes = [box_of(entry, sizes) for entry in macros.values()]
    core_x0 = min([core_x0] + [box[0] for box in macro_boxes])
    core_x1 = max([core_x1] + [box[2] for box in macro_boxes])
    core_y0 = min([core_y0] + [box[1] for box in macro_boxes])
    core_y1 = max([core_y1] + [box[3] for box in macro_boxes])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    # The outline is sized from the synthesized cells, so a scan flop counts at
    # the size of the flop that it replaced.
    used = 0.0
    for entry in floorplan_def.components.values():
        master = entry["master"]
        if master.startswith("TAPCELL"):
            continue
        master = re.sub(r"^SDFH(x\d)", r"DFFHQN\1", master)
        width, height = sizes[master]
        used += width * height
    start = used / core_area
    report.check(abs(start - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE, "slice starting utilization",
                 f"{100 * start:.1f} % of {core_area:.0f} um2 (target {100 * SLICE_UTILIZATION:.0f} "
                 f"+- {100 * UTILIZATION_TOLERANCE:.0f} %)")
    ratio = (core_x1 - core_x0) / (core_y1 - core_y0)
    report.check(aspect is not None and abs(float(aspect) - SLICE_ASPECT) < 1e-9 and abs(ratio - SLICE_ASPECT) <= ASPECT_TOLERANCE,
                 "slice aspect", f"{ratio:.2f}:1, setting {aspect} (target {SLICE_ASPECT} +- {ASPECT_TOLERANCE})")

    # Macro halos
    halo_x = float(make_setting(settings_text, "MACRO_HALO_X") or 0)
    halo_y = float(make_setting(settings_text, "MACRO_HALO_Y") or 0)
    placed_macros = {name: entry for name, entry in def_file.components.items() if entry["master"].startswith("fakeram")}
    boxes = [box_of(entry, sizes) for entry in placed_macros.values()]
    report.check(halo_x > 0 and halo_y > 0 and rows_clear_of(def_file, boxes, halo_x, halo_y),
                 "slice macro halos", f"{halo_x} x {halo_y} um, rows clear of every macro")

    # Macro orientations
    frame = sorted((entry["x"], name, entry["orient"]) for name, entry in placed_macros.items()
                   if entry["master"] == "fakeram_256x128")
    small = [(name, entry["orient"]) for name, entry in placed_macros.items() if entry["master"] == "fakeram7_128x64"]
    expected = ["FN", "N"] * 4
    report.check(len(frame) == 8 and [orient for _, _, orient in frame] == expected,
                 "frame-buffer pairs mirrored", " ".join(orient for _, _, orient in frame))
    report.check(len(small) == 2 and all(orient == "FN" for _, orient in small),
                 "lookup and descriptor facing east", " ".join(orient for _, orient in small))
    tops = [box[3] for box in (box_of(placed_macros[name], sizes) for _, name, _ in frame)]
    report.check(len(tops) == 8 and max(tops) - min(tops) < 0.05 and y1 - max(tops) < 3.0,
                 "frame-buffer row on the north edge", f"top at {max(tops) if tops else 0:.2f} of {y1:.2f} um")

    # Pin sides
    wrong = []
    for name, pin in def_file.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(def_file, pin)
        if name.startswith("ing_"):
            want = "west"
        elif name.startswith("egr_"):
            want = "east"
        elif name.startswith(SOUTH_PREFIXES):
            want = "south"
        else:
            want = "known"
        if side != want:
            wrong.append(f"{name} {side}")
    report.check(not wrong, "slice pin sides", f"{len(def_file.pins)} pins" + (", " + ", ".join(wrong[:5]) if wrong else ""))

    # Layers
    signal_layers = make_setting(settings_text, "SIGNAL_LAYERS") or ""
    highest = max((layer_number(pin["layer"]) for pin in def_file.pins.values()
                   if pin["use"] not in ("POWER", "GROUND")), default=0)
    supply = max((layer_number(layer) for layer in def_file.special_layers), default=0)
    report.check(signal_layers.endswith("-M6") and highest <= SLICE_TOP_LAYER and supply == SLICE_TOP_LAYER,
                 "slice layers", f"signals {signal_layers}, pins up to M{highest}, supply up to M{supply}")

    # Scan chains
    flops = {name for name, entry in def_file.components.items() if entry["master"].startswith("SDFH")}
    stitched = set()
    problems = []
    for chain in range(SLICE_CHAINS):
        members, _ = follow_chain(def_file, port_net(def_file, f"scan_in[{chain}]"), [("PIN", f"scan_out[{chain}]")])
        if members is None:
            problems.append(f"chain {chain} broken")
            continue
        clocks = {clock_port(def_file, inst) for inst in members}
        if clocks != {"core_clk"}:
            problems.append(f"chain {chain} clocks {sorted(map(str, clocks))}")
        stitched.update(members)
    report.check(not problems and stitched == flops, "slice scan chains",
                 f"{SLICE_CHAINS} chains, {len(stitched)} of {len(flops)} scan flops" +
                 (", " + ", ".join(problems) if problems else ""))


def check_top(report, def_file, sizes, settings_text):
    x0, y0, x1, y1 = def_file.die
    slices = {name: def_file.components.get(name) for name in UPPER_SLICES + LOWER_SLICES}
    missing = [name for name, entry in slices.items() if entry is None or "x" not in entry]
    report.check(not missing, "slices placed", ", ".join(missing) if missing else "8 slices")
    if missing:
        return
    boxes = {name: box_of(entry, sizes) for name, entry in slices.items()}

    # Orientation and stacking
    orients = " ".join(f"{name[-1]}:{slices[name]['orient']}" for name in UPPER_SLICES + LOWER_SLICES)
    report.check(all(slices[name]["orient"] == "N" for name in UPPER_SLICES) and
                 all(slices[name]["orient"] == "FS" for name in LOWER_SLICES),
                 "slice orientations (R0 above, MX below)", orients)
    upper_order = all(boxes[UPPER_SLICES[i]][1] < boxes[UPPER_SLICES[i + 1]][1] for i in range(3))
    lower_order = all(boxes[LOWER_SLICES[i]][1] > boxes[LOWER_SLICES[i + 1]][1] for i in range(3))
    report.check(upper_order and lower_order and boxes[LOWER_SLICES[0]][3] < boxes[UPPER_SLICES[0]][1] and
                 abs(boxes[UPPER_SLICES[-1]][3] - y1) < 0.3,
                 "stack order", "u_slice_0 and u_slice_4 beside the band, u_slice_3 at the north edge")

    # Channels and band
    gaps = []
    for stack in (UPPER_SLICES, LOWER_SLICES):
        for first, second in zip(stack, stack[1:]):
            low, high = sorted((boxes[first], boxes[second]), key=lambda box: box[1])
            gaps.append(high[1] - low[3])
    band = boxes[UPPER_SLICES[0]][1] - boxes[LOWER_SLICES[0]][3]
    report.check(all(0 < gap <= CHANNEL_MAX_UM + 1e-6 for gap in gaps), "channel widths",
                 " ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {CHANNEL_MAX_UM}), band {band:.2f} um")

    # Keep-outs
    halo_x = float(tcl_setting(settings_text, "slice_halo_x") or 0)
    halo_y = float(tcl_setting(settings_text, "slice_halo_y") or 0)
    report.check(halo_x > 0 and halo_y > 0 and rows_clear_of(def_file, list(boxes.values()), halo_x, halo_y),
                 "slice halos", f"{halo_x} x {halo_y} um, rows clear of every slice")

    # Channel stages in the channel or band on the band-facing side
    stray = []
    for slice_index in range(8):
        name = f"u_slice_{slice_index}"
        box = boxes[name]
        if slice_index in (0, 4):
            span = (boxes[LOWER_SLICES[0]][3], boxes[UPPER_SLICES[0]][1])
        elif slice_index < 4:
            span = (boxes[f"u_slice_{slice_index - 1}"][3], box[1])
        else:
            span = (box[3], boxes[f"u_slice_{slice_index - 1}"][1])
        stage = [entry for inst, entry in def_file.components.items()
                 if re.match(rf"u_channel_{slice_index}[./]", inst) and "y" in entry]
        outside = [entry for entry in stage if not span[0] - 1e-3 <= entry["y"] <= span[1] + 1e-3]
        if not stage or outside:
            stray.append(f"u_channel_{slice_index}: {len(outside)} of {len(stage)} outside")
    report.check(not stray, "channel stages beside their slices", ", ".join(stray) if stray else "8 stages")

    # Pins
    wrong = []
    for name, pin in def_file.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(def_file, pin)
        if name.startswith("ing_") and side != "west":
            wrong.append(f"{name} {side}")
        elif name.startswith("egr_") and side != "east":
            wrong.append(f"{name} {side}")
        elif not name.startswith(("ing_", "egr_")):
            in_band = pin["y"] is not None and boxes[LOWER_SLICES[0]][3] <= pin["y"] <= boxes[UPPER_SLICES[0]][1]
            if not in_band or side not in ("west", "east"):
                wrong.append(f"{name} {side}")
            elif name.startswith(("reg_", "core_", "ctrl_")) and side != "west":
                wrong.append(f"{name} {side}")
    report.check(not wrong, "top pin sides", f"{len(def_file.pins)} pins" + (", " + ", ".join(wrong[:5]) if wrong else ""))

    # Layers
    signal_layers = tcl_setting(settings_text, "signal_layers") or ""
    highest = max((layer_number(pin["layer"]) for pin in def_file.pins.values()
                   if pin["use"] not in ("POWER", "GROUND")), default=0)
    report.check(signal_layers.endswith("-M7") and highest <= TOP_TOP_LAYER, "top signal layers",
                 f"signals {signal_layers}, pins up to M{highest}")
    report.check(SUPPLY_LAYERS <= def_file.special_layers, "top supply mesh",
                 "special wires on " + " ".join(sorted(def_file.special_layers, key=layer_number)))

    # Scan: slice chains pass from top ports to the slice pins
    problems = []
    for port in range(TOP_PORT_CHAINS):
        for name in (f"scan_in[{port}]", f"scan_out[{port}]"):
            if name not in def_file.pins:
                problems.append(f"{name} missing")
    for slice_index in range(8):
        for chain in range(SLICE_CHAINS):
            port = 4 * slice_index + chain
            members, _ = follow_chain(def_file, port_net(def_file, f"scan_in[{port}]"),
                                      [(f"u_slice_{slice_index}", f"scan_in[{chain}]")])
            if members != []:
                problems.append(f"scan_in[{port}] does not reach u_slice_{slice_index}")
            members, _ = follow_chain(def_file, def_file.net_of(f"u_slice_{slice_index}", f"scan_out[{chain}]"),
                                      [("PIN", f"scan_out[{port}]")])
            if members != []:
                problems.append(f"u_slice_{slice_index} scan_out[{chain}] does not reach scan_out[{port}]")

    # Scan: the top's own chains, one clock each
    flops = {name for name, entry in def_file.components.items() if entry["master"].startswith("SDFH")}
    stitched = set()
    for ports, clock in ((TOP_CORE_CHAINS, "core_clk"), (TOP_CTRL_CHAINS, "ctrl_clk")):
        for port in ports:
            members, _ = follow_chain(def_file, port_net(def_file, f"scan_in[{port}]"), [("PIN", f"scan_out[{port}]")])
            if not members:
                problems.append(f"chain {port} broken or empty")
                continue
            clocks = {clock_port(def_file, inst) for inst in members}
            if clocks != {clock}:
                problems.append(f"chain {port} clocks {sorted(map(str, clocks))}, not {clock}")
            stitched.update(members)
    if stitched != flops:
        problems.append(f"{len(flops - stitched)} scan flops on no chain")
    report.check(not problems, "top scan chains",
                 f"32 slice chains through, {len(stitched)} of {len(flops)} top flops on chains 32-35" +
                 (", " + ", ".join(problems[:5]) if problems else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-floorplan", default="build/rpl_slice/2_floorplan.def")
    parser.add_argument("--slice-def", default="build/rpl_slice/6_dplace.def")
    parser.add_argument("--top-def", default="build/narooma_rpl/3_place.def")
    parser.add_argument("--slice-settings", default="flow/rpl_slice/level.mk")
    parser.add_argument("--top-settings", default="flow/narooma_rpl/settings.tcl")
    parser.add_argument("--slice-lef", default="build/narooma_rpl/views/rpl_slice.lef")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + [arguments.slice_lef]
    inputs = [arguments.slice_floorplan, arguments.slice_def, arguments.top_def,
              arguments.slice_settings, arguments.top_settings] + lefs
    absent = [path for path in inputs if not os.path.isfile(path)]
    if absent:
        print("FAIL  inputs missing: " + ", ".join(absent))
        return 1

    sizes = read_lef_sizes(lefs)
    report = Report()
    print(f"slice {arguments.slice_def}")
    with open(arguments.slice_settings) as handle:
        check_slice(report, Def(arguments.slice_def), sizes, handle.read(), Def(arguments.slice_floorplan))
    print(f"top {arguments.top_def}")
    with open(arguments.top_settings) as handle:
        check_top(report, Def(arguments.top_def), sizes, handle.read())
    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
