#!/usr/bin/env python3
"""Fold the layout's register copies back into their registers, for the equivalence job.

The layout stage flow/register_copies.tcl gives a register over the fanout limit copies named NAME_copyK,
before the register's own suffix, that share its loads out. The equivalence job pairs registers by name, so
this script first proves each copy a twin of its register by structure, then joins the copy's loads to the
register's output and leaves the copy out:

  - the copy has the register's cell, or the same cell at another drive strength (the kit names a cell's
    drive by its last number, as sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, which timing repair may choose
    for one and not the other), and the same signal on every pin but its output and the scan data input:
    the same net, or nets that lead back through buffers and an even count of inverters (as in a clock tree)
    to the same net, or tie cells of one value;
  - so, with scan shift off, the copy loads the same value at the same clock edge and under the same reset as
    the register, and its loads see the register's value from the first clock edge on.

The scan data input is part of the chains, which the job does not compare (scan_en is held at 0).

    scripts/fold_register_copies.py NETLIST OUTPUT
"""
import argparse
import re
import sys

import netlist

COPY = re.compile(r"^(?P<base>.+)_copy(?P<index>\d+)(?P<suffix>\$_[A-Z0-9_]+_)?$")
DRIVE = re.compile(r"_\d+$")
SCAN_DATA_PINS = {"SCD"}
OUTPUT_PINS = {"Q"}


def escaped(name):
    """The netlist spelling of a name, escaped where it holds other than word characters."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def signal_sources(design):
    """Map each net that a buffer, an inverter or a tie cell drives to the net or constant behind it, and
    whether the cell inverts."""
    sources = {}
    for name, (cell_type, pins) in design.instances.items():
        if cell_type.startswith("sg13g2_buf_") and "X" in pins and "A" in pins:
            sources[pins["X"]] = (pins["A"], False)
        elif cell_type.startswith("sg13g2_inv_") and "Y" in pins and "A" in pins:
            sources[pins["Y"]] = (pins["A"], True)
        elif cell_type == "sg13g2_tiehi" and "L_HI" in pins:
            sources[pins["L_HI"]] = ("constant 1", False)
        elif cell_type == "sg13g2_tielo" and "L_LO" in pins:
            sources[pins["L_LO"]] = ("constant 0", False)
    return sources


def source_of(net, sources):
    """The net or constant that NET carries, through buffers, inverters and tie cells; a net behind an odd
    count of inverters is given as its complement."""
    seen = set()
    inverted = False
    while net in sources and net not in seen:
        seen.add(net)
        net, inverts = sources[net]
        inverted ^= inverts
    if net and net.startswith("const"):
        net = f"constant {net[-1]}"
        if inverted:
            return "constant 0" if net == "constant 1" else "constant 1"
        return net
    return f"not {net}" if inverted else net


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = netlist.read_verilog(arguments.netlist)
    instances = {name.lstrip("\\"): value for name, value in design.instances.items()}
    text = open(arguments.netlist).read()
    sources = signal_sources(design)

    folded = 0
    for name, (cell_type, pins) in sorted(instances.items()):
        match = COPY.match(name)
        if not match:
            continue
        base_name = match.group("base") + (match.group("suffix") or "")
        if base_name not in instances:
            continue
        base_type, base_pins = instances[base_name]

        # Prove the copy a twin of its register
        if DRIVE.sub("", cell_type) != DRIVE.sub("", base_type):
            sys.exit(f"fold_register_copies: {name} is a {cell_type}, its register {base_name} a {base_type}")
        compared = (set(pins) | set(base_pins)) - OUTPUT_PINS - SCAN_DATA_PINS
        differing = sorted(pin for pin in compared
                           if source_of(pins.get(pin), sources) != source_of(base_pins.get(pin), sources))
        if differing:
            sys.exit(f"fold_register_copies: {name} differs from {base_name} on {', '.join(differing)}")
        copy_net = pins.get("Q")
        base_net = base_pins.get("Q")
        if not copy_net or not base_net:
            sys.exit(f"fold_register_copies: {name} or {base_name} has no output net")

        # Leave the copy out and join its loads to the register's output
        statement = re.compile(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(.*?\);\s*$", re.M | re.S)
        text, count = statement.subn("", text, count=1)
        if count != 1:
            sys.exit(f"fold_register_copies: no statement of {name} found")
        declaration = re.compile(r"^\s*wire\s+" + re.escape(escaped(copy_net)) + r"\s*;\s*$", re.M)
        text, count = declaration.subn("", text, count=1)
        if count != 1:
            sys.exit(f"fold_register_copies: no declaration of {copy_net} found")
        if escaped(copy_net).startswith("\\"):
            use = re.compile(re.escape(escaped(copy_net)))
        else:
            use = re.compile(r"(?<![\w$\\])" + re.escape(copy_net) + r"(?![\w$\[])")
        if escaped(base_net) not in text:
            sys.exit(f"fold_register_copies: {base_net} is not spelled as {escaped(base_net)!r} in the netlist")
        text, count = use.subn(lambda _: escaped(base_net), text)
        if count == 0:
            sys.exit(f"fold_register_copies: {copy_net} has no loads")
        folded += 1
        print(f"fold_register_copies: {name} is a twin of {base_name}; {count} loads moved to {base_net}")

    with open(arguments.output, "w") as output:
        output.write(text)

    # The folded netlist must hold no copy, and every moved load must read the register
    check = netlist.read_verilog(arguments.output)
    left = [name for name in check.instances if COPY.match(name.lstrip("\\")) and
            (COPY.match(name.lstrip("\\")).group("base") + (COPY.match(name.lstrip("\\")).group("suffix") or ""))
            in instances]
    if left:
        sys.exit(f"fold_register_copies: copies left in {arguments.output}: {', '.join(left[:5])}")
    print(f"fold_register_copies: {folded} copies folded into their registers, {arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
