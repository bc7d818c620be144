#!/usr/bin/env python3
"""Split a unit's synthesized cells and area by function.

Each register is given to a function by its name. A gate belongs to the functions of the registers and
outputs whose input cone holds it; a gate in the cones of several functions is shared out between them
equally. Registers of a function beyond the width of one copy are counted as register copies.

    scripts/unit_breakdown.py UNIT NETLIST CELL_USAGE [--csv FILE]

UNIT is dm_center or dm_search; NETLIST is the unit's flat netlist and CELL_USAGE its cell usage report
(count, total area and cell on each line), both written by the unit synthesis.
"""
import argparse
import collections
import re
import sys

import netlist as reader

# function, register name pattern, width of one copy (0: not a copied register)
RULES = {
    "dm_center": [
        ("matched filter and gain matrix", r"matrix_(filter_[ab]|aa|bb|ab)\[", 0),
        ("enumerated axis", r"axis_copy\[\d+\]\.axis_reg", 1),
        ("noise scale", r"noise_copy\[\d+\]\.noise_reg\[", 8),
        ("LLR scale F and its mantissa", r"(divisor_factor|terms_scale_(mantissa|exponent))\[", 0),
        ("axis selection", r"filter_copy\[\d+\]\.filter_[pq]_reg\[", 48),
        ("axis selection", r"pp_copy\[\d+\]\.pp_reg\[", 18),
        ("axis selection", r"pq_copy\[\d+\]\.pq_reg\[", 18),
        ("normalization and reciprocal table", r"reciprocal_copy\[\d+\]\.\w+\.reciprocal_reg\[", 15),
        ("normalization and reciprocal table", r"shift_copy\[\d+\]\.shift_reg\[", 5),
        ("division eta", r"terms_eta_reg\[", 18),
        ("division kappa", r"terms_kappa_reg\[", 13),
        ("division offset", r"terms_offset_reg\[", 20),
        ("division ratio", r"terms_ratio_reg\[", 14),
        ("top level", r"terms_top_reg\[", 5),
        ("symbol flags and valids", r"(matrix|divisor|terms)_(channel|constellation|first|last|valid|columns_on_i)", 0),
    ],
    "dm_search": [
        ("column levels q(p) and qs(p)", r"column_(q|star)\[", 0),
        ("column levels q(p) and qs(p)", r"column_top_copy\[", 3),
        ("column costs E(p)", r"cost_value\[", 0),
        ("column costs E(p)", r"column_ratio_copy\[", 14),
        ("column costs E(p)", r"column_offset_copy\[", 20),
        ("column residuals r(p)", r"cost_residual\[", 0),
        ("comparison tree", r"(cost_q|group_(value|index|q|usable|residual))\[", 0),
        ("comparison tree", r"center_(q|cost|residual)\[", 0),
        ("LLR scale carried", r"(column|cost|group|center)_scale_(mantissa|exponent)\[", 0),
        ("symbol flags and valids", r"(column|cost|group|center)_(channel|constellation|first|last|valid|columns_on_i)", 0),
    ],
}


def read_areas(path):
    """Area of one cell of each type from the cell usage report."""
    areas = {}
    for line in open(path):
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+|RM_\w+)$", line)
        if match:
            count, total, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            areas[cell] = total / count
    if not areas:
        raise SystemExit(f"{path}: no cell lines")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("unit", choices=sorted(RULES))
    parser.add_argument("netlist")
    parser.add_argument("cell_usage")
    parser.add_argument("--csv")
    args = parser.parse_args()

    print(f"unit_breakdown: reading {args.netlist}")
    areas = read_areas(args.cell_usage)
    cells = reader.read_liberty()
    design = reader.read_verilog(args.netlist)
    wiring = reader.Connectivity(design, cells)
    rules = [(name, re.compile(pattern), width) for name, pattern, width in RULES[args.unit]]

    # give each register to a function
    register_function = {}
    register_rule = {}
    unmatched = []
    for instance, (cell_type, _) in design.instances.items():
        cell = cells[cell_type]
        if not cell.sequential or cell.clock_gate:
            continue
        for name, pattern, width in rules:
            if pattern.search(instance):
                register_function[instance] = name
                register_rule[instance] = (name, pattern.pattern, width)
                break
        else:
            unmatched.append(instance)
    if unmatched:
        raise SystemExit(f"unit_breakdown: {len(unmatched)} registers match no function, such as {unmatched[:3]}")

    # walk the input cone of every register and output back to registers and inputs
    owners = collections.defaultdict(set)

    def walk(net, function):
        stack = [net]
        seen = set()
        while stack:
            current = wiring.netlist.net(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            driver = wiring.drivers.get(current)
            if driver is None:
                continue
            instance = driver[0]
            cell = wiring.cell(instance)
            if cell.sequential or cell.memory:
                continue
            owners[instance].add(function)
            for pin, pin_net in design.instances[instance][1].items():
                if pin in cell.inputs:
                    stack.append(pin_net)

    for instance, function in register_function.items():
        cell = wiring.cell(instance)
        for pin, net in design.instances[instance][1].items():
            if pin in cell.inputs and pin not in cell.clock_pins and pin not in cell.scan_enable_pins \
                    and pin not in cell.reset_pins:
                walk(net, function)
    for port in design.outputs:
        walk(port, "outputs")

    # count gates by function, shared gates split equally
    gates = collections.Counter()
    gate_area = collections.Counter()
    shared = collections.Counter()
    for instance, (cell_type, _) in design.instances.items():
        cell = cells[cell_type]
        if cell.sequential or cell.clock_gate or cell_type.startswith(("sg13g2_buf_", "sg13g2_tie")):
            continue
        functions = owners.get(instance) or {"unread"}
        for function in functions:
            gates[function] += 1.0 / len(functions)
            gate_area[function] += areas[cell_type] / len(functions)
        if len(functions) > 1:
            shared[" + ".join(sorted(functions))] += 1

    # count registers by function, copies apart
    registers = collections.Counter()
    register_area = collections.Counter()
    copies = collections.Counter()
    copy_area = collections.Counter()
    by_rule = collections.defaultdict(list)
    for instance, rule in register_rule.items():
        by_rule[rule].append(instance)
    for (function, _, width), instances in by_rule.items():
        kept = len(instances) if width == 0 else width
        for number, instance in enumerate(sorted(instances)):
            area = areas[design.instances[instance][0]]
            if number < kept:
                registers[function] += 1
                register_area[function] += area
            else:
                copies[function] += 1
                copy_area[function] += area

    # report
    functions = [name for name, _, _ in RULES[args.unit]]
    functions = list(dict.fromkeys(functions + sorted(set(gates) - set(functions))))
    header = ("function", "gates", "gate_area", "registers", "register_area", "copies", "copy_area",
              "cells", "area")
    rows = []
    for function in functions:
        cells_total = gates[function] + registers[function] + copies[function]
        area_total = gate_area[function] + register_area[function] + copy_area[function]
        rows.append((function, round(gates[function]), round(gate_area[function]), registers[function],
                     round(register_area[function]), copies[function], round(copy_area[function]),
                     round(cells_total), round(area_total)))
    totals = ["total"] + [sum(row[index] for row in rows) for index in range(1, len(header))]
    rows.append(tuple(totals))
    print(f"{header[0]:40s}" + "".join(f"{name:>14s}" for name in header[1:]))
    for row in rows:
        print(f"{row[0]:40s}" + "".join(f"{value:14d}" for value in row[1:]))
    for names, count in shared.most_common(5):
        print(f"shared: {count} gates between {names}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write(",".join(header) + "\n")
            for row in rows:
                handle.write(",".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
