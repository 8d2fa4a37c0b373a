#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slice_floorplan.py
# Holds the placed slice to its floorplan and scan plan
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FRAME = "fakeram_256x128"
SMALL = "fakeram7_128x64"
CHAINS = 4


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["unit"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["unit"] for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        found = re.search(r"- (\S+) (\S+)", entry)
        if not found:
            continue
        name, master = found.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            x, y, orient = placed.groups()
            place = (master, int(x) / design["unit"], int(y) / design["unit"], orient)
        else:
            place = (master, None, None, None)
        design["components"][unescape(name)] = place

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"LAYER (\S+)", entry)
        places = re.findall(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(name.group(1))] = {
            "layers": layers,
            "places": [(int(x) / design["unit"], int(y) / design["unit"]) for x, y in places],
            "special": "SPECIAL" in entry,
        }

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        design["nets"][unescape(name.group(1))] = terms
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(design, faults):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    if not 2.3 <= aspect <= 2.7:
        faults.append(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um is {aspect:.2f}:1, not about 2.5:1")
    return aspect


def core_box(design):
    unit = design["unit"]
    rows = design["rows"]
    top = max(y for _, y, _ in rows) / unit + 0.27
    return (min(x for x, _, _ in rows) / unit, min(y for _, y, _ in rows) / unit,
            max(x for _, _, x in rows) / unit, top)


def check_macros(design, sizes, halo, faults):
    frame = {name: place for name, place in design["components"].items() if place[0] == FRAME}
    small = {name: place for name, place in design["components"].items() if place[0] == SMALL}
    if len(frame) != 8 or len(small) != 2:
        faults.append(f"{len(frame)} frame-buffer and {len(small)} small macros, expected 8 and 2")
        return
    die_top = design["die"][3]
    height = sizes[FRAME][1]

    # One row at the north edge, bank 0 at the west, each pair's pins facing
    order = sorted(frame, key=lambda name: frame[name][1])
    expected = []
    for bank in range(4):
        expected += [f"bank[{bank}].u_low", f"bank[{bank}].u_high"]
    for name, part in zip(order, expected):
        master, x, y, orient = frame[name]
        if part not in name:
            faults.append(f"{name} at x {x:.2f} um stands where {part} belongs")
        wanted = "FN" if part.endswith("low") else "N"
        if orient != wanted:
            faults.append(f"{name} is {orient}, expected {wanted} so that the pair's pins face its channel")
        if die_top - (y + height) > 2.0:
            faults.append(f"{name} top edge {y + height:.2f} um is not at the north edge ({die_top:.2f} um)")
    if len({round(place[2], 3) for place in frame.values()}) != 1:
        faults.append("frame-buffer macros are not in one row")

    # Lookup above descriptor at the west edge, pins facing east
    for name, (master, x, y, orient) in small.items():
        if orient != "FN":
            faults.append(f"{name} is {orient}, expected FN (pins facing east)")
        if x - design["die"][0] > 2.0:
            faults.append(f"{name} at x {x:.2f} um is not at the west edge")
    lookup = [place for name, place in small.items() if "lookup" in name]
    descriptor = [place for name, place in small.items() if "descriptor" in name]
    if not lookup or not descriptor or lookup[0][2] <= descriptor[0][2]:
        faults.append("lookup macro does not stand above the descriptor macro")

    # Keep-outs around every macro
    boxes = []
    for master, x, y, _ in list(frame.values()) + list(small.values()):
        width, tall = sizes[master]
        boxes.append((x - halo[0] + 0.005, y - halo[1] + 0.005, x + width + halo[0] - 0.005, y + tall + halo[1] - 0.005))
    intruders = 0
    for name, (master, x, y, _) in design["components"].items():
        if master in (FRAME, SMALL) or master not in sizes or x is None:
            continue
        width, tall = sizes[master]
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + tall > box[1]:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies inside a macro keep-out")
                break
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie inside macro keep-outs")


def check_pins(design, faults):
    x0, y0, x1, y1 = design["die"]
    edge = 0.2
    for name, pin in design["pins"].items():
        if pin["special"] or name in ("VDD", "VSS"):
            if set(pin["layers"]) != {"M6"}:
                faults.append(f"supply pin {name} on {sorted(set(pin['layers']))}, expected M6")
            continue
        if not pin["places"]:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["places"][0]
        if any(layer not in ("M4", "M5") for layer in pin["layers"]):
            faults.append(f"pin {name} on {pin['layers']}, outside M4 and M5")
        if name.startswith("ing_"):
            side, ok = "west", x - x0 < edge
        elif name.startswith("egr_"):
            side, ok = "east", x1 - x < edge
        else:
            side, ok = "south", y - y0 < edge
        if not ok:
            faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
    clock = design["pins"].get("core_clk")
    if clock and abs(clock["places"][0][0] - (x0 + x1) / 2) > 2.0:
        faults.append(f"core_clk at x {clock['places'][0][0]:.2f} um is not at the middle of the south edge")


def check_scan(design, faults):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    # Repair may put buffers or inverter pairs between stages; an inversion on
    # a chain changes only the polarity of the shifted bit.
    def is_buffer(inst):
        return inst in components and components[inst][0].startswith(("BUF", "HB", "INV"))

    def next_stage(net):
        # Follow buffers and inverters from a net to the scan inputs and ports it reaches
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI" and components.get(inst, ("",))[0].startswith("SDFH"):
                    found.append((inst, pin))
                elif is_buffer(inst) and pin == "A" and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return found

    scan_flops = {name for name, place in components.items() if place[0].startswith("SDFH")}
    on_chain = set()
    lengths = []
    for chain in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            continue
        net, length = start, 0
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                faults.append(f"chain {chain} forks or ends after {length} flops ({len(stages)} next stages)")
                break
            inst, pin = stages[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if inst in on_chain:
                faults.append(f"{inst} is on more than one chain or loops")
                break
            on_chain.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"{inst} drives no scan output")
                break
        lengths.append(length)
    missing = len(scan_flops - on_chain)
    if missing:
        faults.append(f"{missing} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        faults.append(f"chain lengths {lengths} are not balanced")
    plain = [name for name, place in components.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", place[0])]
    if plain:
        faults.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    return lengths


def check_utilization(design, netlist, sizes, faults):
    # Synthesized cells and macros over the core, before scan and repair
    area = 0.0
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(\w+)\s+\S+\s*\($", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                area += width * height
    x0, y0, x1, y1 = core_box(design)
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    if not 60.0 <= share <= 64.0:
        faults.append(f"starting utilization {share:.1f}% is not about 62%")
    return share


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, nargs=2, default=[1.0, 1.08])
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    faults = []
    floorplan = read_def(arguments.floorplan)
    utilization = check_utilization(floorplan, arguments.netlist, sizes, faults)
    placed = read_def(arguments.placed)
    aspect = check_outline(placed, faults)
    check_macros(placed, sizes, arguments.halo, faults)
    check_pins(placed, faults)
    lengths = check_scan(placed, faults)

    print(f"outline {aspect:.2f}:1, starting utilization {utilization:.1f}%, chains {lengths}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
