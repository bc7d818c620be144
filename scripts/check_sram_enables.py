#!/usr/bin/env python3
# SRAM enable check
# In release 1.5's function the write enable drives A_MEN and A_WEN of every SRAM, and the read enable B_MEN
# and B_REN. The check reads a netlist and fails unless each SRAM has each pair on one net, with no constant.
import argparse
import sys

import netlist

PAIRS = (("A_MEN", "A_WEN"), ("B_MEN", "B_REN"))


def main():
    parser = argparse.ArgumentParser(description="Check that each SRAM's enables share their nets.")
    parser.add_argument("verilog")
    parser.add_argument("--count", type=int, default=5, help="number of SRAMs expected")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"check_sram_enables: reading {arguments.verilog} for {netlist.SRAM}")
    design = netlist.read_verilog(arguments.verilog)
    srams = sorted(name for name, (cell_type, _) in design.instances.items() if cell_type == netlist.SRAM)
    failures = []
    if len(srams) != arguments.count:
        failures.append(f"{len(srams)} SRAMs found, {arguments.count} expected")

    # Compare the nets of each pair
    for name in srams:
        pins = design.instances[name][1]
        for enable, mode in PAIRS:
            if enable not in pins or mode not in pins:
                failures.append(f"{name}: {enable} or {mode} is not connected")
                continue
            enable_net = design.net(pins[enable][0] if isinstance(pins[enable], list) else pins[enable])
            mode_net = design.net(pins[mode][0] if isinstance(pins[mode], list) else pins[mode])
            if enable_net.startswith("const") or mode_net.startswith("const"):
                failures.append(f"{name}: {enable} on {enable_net}, {mode} on {mode_net}, a constant")
            elif enable_net != mode_net:
                failures.append(f"{name}: {enable} on {enable_net}, {mode} on {mode_net}")
            else:
                print(f"check_sram_enables: {name} {enable} and {mode} on {enable_net}")

    # Report
    for failure in failures:
        print(f"check_sram_enables: FAIL {failure}")
    if failures:
        return 1
    print(f"check_sram_enables: each of {len(srams)} SRAMs has A_MEN with A_WEN and B_MEN with B_REN on one net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
