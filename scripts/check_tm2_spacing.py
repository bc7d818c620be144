#!/usr/bin/env python3
# TopMetal2 wide line spacing check
import argparse
import sys

import klayout.db as kdb

import netlist

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines that run side by side.")
    parser.add_argument("layout", help="a DEF or GDS file")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this are wide, um")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side run that the rule starts at, um")
    parser.add_argument("--space", type=float, default=5.0, help="least spacing, um")
    arguments = parser.parse_args()

    # Read the layout
    # A DEF is read with the kit's LEF and layer map, which puts TopMetal2 on the same layer as the GDS.
    options = kdb.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = netlist.LEF_FILES
        config.map_file = netlist.LAYER_MAP
        config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"check_tm2_spacing: reading {arguments.layout}")
    layout.read(arguments.layout, options)
    top = layout.top_cells()[0]
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print("check_tm2_spacing: FAIL, the layout has no TopMetal2")
        sys.exit(1)
    metal = kdb.Region(top.begin_shapes_rec(layer)).merged()
    dbu = layout.dbu

    # Keep the parts of the lines that are wider than the limit
    # Shrinking by half the width and growing back removes every part that is not wider.
    half = int(round(arguments.width / dbu / 2)) + 1
    wide = metal.sized(-half).sized(half) & metal
    print(f"TopMetal2: {metal.count()} shapes, {wide.count()} of them with parts wider than {arguments.width} um")

    # Measure the gaps between lines that run side by side, and keep those next to a wide line
    # Gaps up to twice the limit are measured, so that the report shows how close the lines come.
    least_run = int(round(arguments.run / dbu)) + 1
    pairs = metal.space_check(int(round(2 * arguments.space / dbu)), False, kdb.Region.Projection, None,
                              least_run, None)
    gaps = []
    for pair in pairs.each():
        sides = kdb.Region(pair.first.bbox().enlarged(1, 1)) + kdb.Region(pair.second.bbox().enlarged(1, 1))
        if not wide.interacting(sides).is_empty():
            gaps.append((pair.distance() * dbu, pair.bbox()))
    gaps.sort(key=lambda gap: gap[0])
    close = [(gap, box) for gap, box in gaps if gap < arguments.space]
    if gaps:
        print(f"closest side-by-side wide lines: {gaps[0][0]:.3f} um at {gaps[0][1].to_dtype(dbu)}")
    else:
        print(f"no wide lines run side by side for over {arguments.run} um within {2 * arguments.space} um")

    # Judge
    for gap, box in close[:10]:
        print(f"  {gap:.3f} um at {box.to_dtype(dbu)}")
    if close:
        print(f"check_tm2_spacing: FAIL, {len(close)} places under {arguments.space} um")
        sys.exit(1)
    print(f"check_tm2_spacing: pass, no wide TopMetal2 lines closer than {arguments.space} um over a "
          f"{arguments.run} um run")


if __name__ == "__main__":
    main()
