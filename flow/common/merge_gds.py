#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# merge_gds.py
# Routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def platform_layer_map(technology):
    """The LEF/DEF layer map and database unit of the platform's .lyt."""
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    dbu = float(root.findtext("dbu"))
    entries = re.findall(r"'([^']+)'", text or "")
    if not entries:
        sys.exit(f"{technology}: no LEF/DEF layer map")
    layer_map = db.LayerMap()
    for index, entry in enumerate(entries):
        layer_map.map(entry, index)
    return layer_map, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layer_map, dbu = platform_layer_map(arguments.technology)

    # Cell libraries, looked up by the LEF's FOREIGN names
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.create_other_layers = False
    config.dbu = dbu
    # The reader takes relative LEF paths from the DEF's folder, and a macro
    # whose LEF it misses becomes a dummy of no size, which places mirrored
    # instances wrongly. Every LEF goes in by its full path.
    lefs = [os.path.abspath(path) for path in arguments.lef]
    absent = [path for path in lefs if not os.path.isfile(path)]
    if absent:
        sys.exit("missing LEF " + " ".join(absent))
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(arguments.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{arguments.def_file}: {len(tops)} top cells")
    top = tops[0]

    # Every placed master must have come with its layout, but for the
    # macros that the kit ships without one.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if cell.name.startswith("VIA") or (allowed and allowed.fullmatch(cell.name)):
                continue
            missing.append(cell.name)
    if missing:
        sys.exit("no layout for " + " ".join(sorted(set(missing))[:20]))

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(arguments.out, writer)
    instances = sum(1 for _ in top.each_inst())
    print(f"{arguments.out}: top {top.name}, {instances} instances, "
          f"{len(list(top.called_cells()))} cells below")


if __name__ == "__main__":
    main()
