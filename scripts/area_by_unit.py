#!/usr/bin/env python3
"""Split a synthesized netlist's cells and area by the unit that holds them.

A flat netlist keeps each cell's place in the hierarchy in its name (dm_search.x, pb_store.sram_p0.y), so
the first part of the name gives the unit; cells with no such part belong to the top. Areas come from the
cells' LEF sizes. With two netlists the table compares them unit by unit.

    scripts/area_by_unit.py NETLIST [BEFORE_NETLIST] [--csv FILE]
"""
import argparse
import collections
import re
import sys

import netlist as reader


def by_unit(path, sizes):
    """Return {unit: [cells, logic cells, flops, area]} of one netlist."""
    design = reader.read_verilog(path)
    units = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, instance in design.instances.items():
        master = instance[0] if isinstance(instance, (tuple, list)) else instance.cell
        if master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            raise SystemExit(f"area_by_unit: no LEF size for {master} ({name})")
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            continue
        clean = name.lstrip("\\")
        unit = clean.split(".", 1)[0] if "." in clean else "(top)"
        entry = units[unit]
        entry[0] += 1
        if not re.match(r"sg13g2_(buf|tie)", master):
            entry[1] += 1
        if re.match(r"sg13g2_(s?dfr|dfr|dll|dlh|sdf)", master):
            entry[2] += 1
        entry[3] += width * height
    return units


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a synthesized netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("before", nargs="?")
    parser.add_argument("--csv")
    arguments = parser.parse_args()
    sizes = reader.read_lef_sizes()
    after = by_unit(arguments.netlist, sizes)
    before = by_unit(arguments.before, sizes) if arguments.before else {}
    rows = []
    for unit in sorted(set(after) | set(before)):
        a = after.get(unit, [0, 0, 0, 0.0])
        b = before.get(unit, [0, 0, 0, 0.0])
        rows.append((unit, *a, *b))
    total = tuple(sum(row[i] for row in rows) for i in range(1, 9))
    rows.append(("total", *total))
    header = ["unit", "cells", "logic_cells", "flops", "area_um2"]
    if before:
        header += ["before_cells", "before_logic_cells", "before_flops", "before_area_um2"]
    print(f"{'unit':16} {'cells':>8} {'logic':>8} {'flops':>6} {'area um2':>12}" +
          (f" {'before':>8} {'logic':>8} {'flops':>6} {'area um2':>12} {'change um2':>11}" if before else ""))
    for row in rows:
        line = f"{row[0]:16} {row[1]:8d} {row[2]:8d} {row[3]:6d} {row[4]:12.0f}"
        if before:
            line += f" {row[5]:8d} {row[6]:8d} {row[7]:6d} {row[8]:12.0f} {row[4] - row[8]:11.0f}"
        print(line)
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write(",".join(header) + "\n")
            for row in rows:
                values = row[:5] + (row[5:] if before else ())
                handle.write(",".join(str(round(v, 1)) if isinstance(v, float) else str(v) for v in values) + "\n")


if __name__ == "__main__":
    sys.exit(main())
