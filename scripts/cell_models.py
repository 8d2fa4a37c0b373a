# ------------------------------------------------------------------------------
# cell_models.py
# Simulation models of the kit's cells from Liberty
# ------------------------------------------------------------------------------

import gzip
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_stage import VTS, CheckError, platform_dir  # noqa: E402

LIB_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")]


def liberty_files(corner="TT"):
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    paths = []
    for vt in VTS:
        for group, date in LIB_GROUPS:
            paths.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib.gz"))
        paths.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing Liberty {', '.join(missing)}")
    return paths


def cell_lefs():
    lef_dir = os.path.join(platform_dir(), "lef")
    return [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]


# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The kit's ICG cells are latch-based gates (latch_posedge_precontrol), which
# Liberty import leaves out. The stand-in latches ENA or SE while CLK is low.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def clock_gate_cells(seq_libs):
    names = set()
    for path in seq_libs:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\(\s*(\w+)\s*\)\s*\{(.{0,400})", text, re.S):
            if "clock_gating_integrated_cell" in match.group(2):
                names.add(match.group(1))
    return sorted(names)


# ------------------------------------------------------------------------------
# Cells without signal pins
# ------------------------------------------------------------------------------

def supply_only_cells(lef_paths):
    """Taps, fillers and decaps: LEF macros whose pins are all supplies."""
    cells = []
    for path in lef_paths:
        macro = None
        signal = False
        use = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, signal = words[1], False
                elif words[0] == "PIN" and macro:
                    use = "SIGNAL"
                elif words[0] == "USE" and use is not None:
                    use = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and use is not None and words[1] != macro:
                    if use not in ("POWER", "GROUND"):
                        signal = True
                    use = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if not signal:
                        cells.append(macro)
                    macro = None
    return cells


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

def build(out_dir, yosys="yosys"):
    os.makedirs(out_dir, exist_ok=True)
    models = os.path.join(out_dir, "cells.v")
    libs = liberty_files()
    newest = max(os.path.getmtime(path) for path in libs + [os.path.abspath(__file__)])
    if os.path.isfile(models) and os.path.getmtime(models) >= newest:
        return models

    plain = []
    for path in libs:
        target = os.path.join(out_dir, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as source, open(target, "w") as sink:
                sink.write(source.read())
        else:
            with open(path, errors="replace") as source, open(target, "w") as sink:
                sink.write(source.read())
        plain.append(target)

    logic = os.path.join(out_dir, "liberty_cells.v")
    log = os.path.join(out_dir, "liberty_cells.log")
    command = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(plain) + f"; write_verilog -noattr {logic}"
    with open(log, "w") as handle:
        result = subprocess.run([yosys, "-q", "-p", command], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(logic):
        raise CheckError(f"cell models from Liberty failed, see {log}")
    with open(logic) as handle:
        text = handle.read()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    gates = clock_gate_cells([path for path in plain if "_SEQ_" in path])
    if not gates:
        raise CheckError("no clock gate cell found in the kit's Liberty")
    empty = [cell for cell in supply_only_cells(cell_lefs()) if cell not in defined]

    with open(models + ".part", "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write(text)
        for name in gates:
            if name in defined:
                raise CheckError(f"{name} has a Liberty model and a stand-in")
            handle.write(CLOCK_GATE.format(name=name))
        for name in empty:
            handle.write(f"module {name} ();\nendmodule\n")
    os.replace(models + ".part", models)
    for path in plain:
        os.remove(path)
    return models
