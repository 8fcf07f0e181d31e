#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts, cells kept as instances."""

import argparse
import os
import re
import sys

import klayout.db as kdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_FILES = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] \
    + ["fakeram7_64x256.lef", "fakeram7_256x32.lef"]
CELL_GDS = [f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]

# The kit ships no layout for the fakeram macros, so they stay black boxes with their LEF pins.
BLACK_BOXES = re.compile(r"fakeram7_.*")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")


def kit_layer_map():
    text = open(TECH_FILE).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"gds: no LEF/DEF layer map in {TECH_FILE}")
    entries = re.findall(r"'([^']*)'", found.group(1))
    return kdb.LayerMap.from_string("\n".join(entries))


def read_options():
    cells = kdb.Layout()
    for name in CELL_GDS:
        cells.read(os.path.join(PLATFORM, "gds", name))

    config = kdb.LEFDEFReaderConfiguration()
    config.layer_map = kit_layer_map()
    config.create_other_layers = False
    config.dbu = 0.00025
    config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in LEF_FILES]
    config.macro_layouts = [cells]
    config.produce_via_geometry = True
    config.via_geometry_suffix = ""
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_net_names = True
    config.produce_inst_names = True

    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    return options, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options, cells = read_options()
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Every standard cell that the design uses must come with the kit's layout.
    kit_cells = {cell.name for cell in cells.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used if STANDARD_CELL.match(name) and name not in kit_cells)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    black_boxes = sorted(name for name in used if BLACK_BOXES.match(name))

    layout.write(args.out)
    print(f"gds: {args.out}, top {top.name}, {len(used)} cells, {top.child_instances()} instances, black boxes {black_boxes}")


if __name__ == "__main__":
    main()
