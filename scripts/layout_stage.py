# ------------------------------------------------------------------------------
# layout_stage.py
# Latest layout stage of each level and its netlist
# ------------------------------------------------------------------------------

import os
import subprocess

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Stages from the last to the placement that every later stage starts from.
# A stage counts as routed from detailed routing on.
LEVELS = {
    "rpl_slice": {
        "stages": ["11_final", "10_fill", "9_droute", "8_groute", "7_cts", "6_dplace"],
        "routed": {"11_final", "10_fill", "9_droute"},
        "clocked": {"11_final", "10_fill", "9_droute", "8_groute", "7_cts"},
        "macro_lefs": ["fakeram_256x128.lef", "fakeram7_128x64.lef"],
    },
    "narooma_rpl": {
        "stages": ["8_eco", "7_final", "6_route", "5_grt", "4_cts", "3_place"],
        "routed": {"8_eco", "7_final", "6_route"},
        "clocked": {"8_eco", "7_final", "6_route", "5_grt", "4_cts"},
        "macro_lefs": [],
    },
}

VTS = ["L", "R", "SL"]


class CheckError(Exception):
    pass


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the kit cannot be found")
    path = os.path.join(home, "platforms", "asap7")
    if not os.path.isdir(path):
        raise CheckError(f"no ASAP7 platform at {path}")
    return path


def lefs(level, build):
    lef_dir = os.path.join(platform_dir(), "lef")
    paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    paths += [os.path.join(lef_dir, name) for name in LEVELS[level]["macro_lefs"]]
    if level == "narooma_rpl":
        paths.append(os.path.join(build, "narooma_rpl", "views", "rpl_slice.lef"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"{level}: missing LEF {', '.join(missing)}")
    return paths


# ------------------------------------------------------------------------------
# Stage choice
# ------------------------------------------------------------------------------

def latest_stage(level, build, wanted=None):
    """Most advanced stage whose DEF is not older than the placement DEF.

    A rerun of the flow rewrites the placement first, so later stages left
    from the previous run are older than it and are passed over.
    """
    stages = LEVELS[level]["stages"]
    folder = os.path.join(build, level)
    anchor = os.path.join(folder, stages[-1] + ".def")
    if not os.path.isfile(anchor):
        raise CheckError(f"{level}: no placed layout ({anchor})")
    if wanted:
        if wanted not in stages:
            raise CheckError(f"{level}: unknown stage {wanted} (one of {', '.join(stages)})")
        path = os.path.join(folder, wanted + ".def")
        if not os.path.isfile(path):
            raise CheckError(f"{level}: no layout for stage {wanted} ({path})")
        return wanted, path
    anchor_time = os.path.getmtime(anchor)
    for stage in stages:
        path = os.path.join(folder, stage + ".def")
        if os.path.isfile(path) and os.path.getmtime(path) >= anchor_time:
            return stage, path
    return stages[-1], anchor


def is_routed(level, stage):
    return stage in LEVELS[level]["routed"]


def is_clocked(level, stage):
    return stage in LEVELS[level]["clocked"]


# ------------------------------------------------------------------------------
# Netlist from the DEF
# ------------------------------------------------------------------------------

def write_netlist(level, build, stage, def_path, out_dir, openroad):
    """Writes the stage's netlist from its DEF, once for each version of it."""
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, f"{level}_{stage}.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(def_path):
        return netlist
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    env = dict(os.environ)
    env["CHECK_LEFS"] = " ".join(lefs(level, build))
    env["CHECK_DEF"] = def_path
    env["CHECK_NETLIST"] = netlist + ".part"
    log = os.path.join(out_dir, f"{level}_{stage}.log")
    with open(log, "w") as handle:
        result = subprocess.run(openroad + [script], env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist + ".part"):
        raise CheckError(f"{level}: netlist from {def_path} failed, see {log}")
    os.replace(netlist + ".part", netlist)
    return netlist
