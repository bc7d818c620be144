#!/usr/bin/env python3
# Stream the final layout to GDS
import argparse
import os
import re
import sys

import klayout.db as kdb

import netlist


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default=os.environ.get("FLOW_TOP", "t2_comb_demap"))
    arguments = parser.parse_args()

    # Read the DEF with the layout's LEF and the kit's layer map
    # The map puts each pin on the drawing layer, on the pin datatype and as a text label.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = netlist.LEF_FILES
    config.map_file = netlist.LAYER_MAP
    config.read_lef_with_def = False

    # Take every cell's layout from the kit's GDS
    config.macro_layout_files = netlist.GDS_FILES
    config.macro_resolution_mode = 2
    layout = kdb.Layout()
    print(f"merge_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)

    # Check that every placed cell has a drawn layout
    # The SRAM's bit-cell kit holds a few empty placeholder cells, which are expected.
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: FAIL, no top cell {arguments.top}")
    placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not placeholder.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: FAIL, {len(empty)} cells without layout, such as {empty[:5]}")

    # Write
    layout.write(arguments.gds_file)
    print(f"merge_gds: wrote {arguments.gds_file} with {len(list(top.each_child_cell()))} cell types")


if __name__ == "__main__":
    main()
