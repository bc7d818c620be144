#!/usr/bin/env python3
# Core utilisation check
import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="Measure cells and macros over the core area of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--min", type=float, default=0.0, help="lowest utilisation in percent")
    parser.add_argument("--max", type=float, default=100.0, help="highest utilisation in percent")
    arguments = parser.parse_args()

    # Read the layout
    print(f"check_utilisation: reading {arguments.def_file}")
    sizes = netlist.read_lef_sizes()
    layout = netlist.Def(arguments.def_file)
    x0, y0, x1, y1 = layout.core(sizes)
    core_area = (x1 - x0) * (y1 - y0)

    # Sum cells and macros
    # Fill and decap cells only pad the rows, so they are left out.
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for name, (master, *_) in layout.components.items():
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1

    # Report and judge
    utilisation = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core_area:.0f} um2")
    print(f"cells {cells}, {cell_area:.0f} um2; macros {macro_area:.0f} um2")
    print(f"utilisation {utilisation:.2f} % (bounds {arguments.min:.1f} to {arguments.max:.1f} %)")
    if not arguments.min <= utilisation <= arguments.max:
        print("check_utilisation: FAIL")
        sys.exit(1)
    print("check_utilisation: pass")


if __name__ == "__main__":
    main()
