# ------------------------------------------------------------------------------
# netlist.py
# Reader of the flat Verilog netlists that OpenROAD writes
# ------------------------------------------------------------------------------

import re

from layout_stage import CheckError

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\);" % (IDENTIFIER, IDENTIFIER), re.S | re.M)
CONNECTION = re.compile(r"\.(%s)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)" % IDENTIFIER, re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, high, low, names in DECLARATION.findall(body):
            for port in names.replace(",", " ").split():
                bits = [f"{plain(port)}[{index}]" for index in range(int(low), int(high) + 1)] if high else [plain(port)]
                self.ports[plain(port)] = (direction, bits)
        self.instances = []
        for master, name, text in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, value in CONNECTION.findall(text.strip()):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(net) for net in value.strip("{}").split(",")]
                    pins[plain(pin)] = list(reversed(nets))
                else:
                    pins[plain(pin)] = plain(value) if value else None
            self.instances.append((master, plain(name), pins))
        if "assign" in re.sub(r"//.*", "", body):
            raise CheckError(f"module {name} has assign statements, which this reader does not follow")

    def loads_and_drivers(self):
        """Map of net to the (instance, pin) pairs on it."""
        on_net = {}
        for _, name, pins in self.instances:
            for pin, net in pins.items():
                if isinstance(net, list):
                    for index, bit in enumerate(net):
                        on_net.setdefault(bit, []).append((name, f"{pin}[{index}]"))
                elif net:
                    on_net.setdefault(net, []).append((name, pin))
        return on_net


def read(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b[^;]*;(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    return Module(module, match.group(1))


def pin_directions(lef_paths):
    """Direction of every pin of every LEF macro, by (macro, pin)."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
    return directions
