#!/usr/bin/env python3
# SRAM enable check
# In release 1.5's function the write enable drives A_MEN and A_WEN of every SRAM, and the read enable B_MEN
# and B_REN. The check reads a netlist and fails unless each pair of pins is driven by one signal, with no
# constant. Buffers that repairs put between the signal and a pin are followed back, and an inverter counts
# as one, so that a pin behind two inverters is on the signal too.
import argparse
import sys

import netlist

PAIRS = (("A_MEN", "A_WEN"), ("B_MEN", "B_REN"))


def source(connections, net):
    """Return the net that drives NET through buffers and inverters, and the number of inverters passed."""
    inverted = 0
    seen = set()
    while net in connections.drivers and net not in seen:
        seen.add(net)
        instance, _ = connections.drivers[net]
        cell_type, pins = connections.netlist.instances[instance]
        kind = connections.cells[cell_type].repeats()
        if kind is None:
            break
        inverted += kind == "inverter"
        net = connections.netlist.net(pins[next(iter(connections.cells[cell_type].inputs))])
    return net, inverted % 2


def main():
    parser = argparse.ArgumentParser(description="Check that each SRAM's enables share their nets.")
    parser.add_argument("verilog")
    parser.add_argument("--count", type=int, default=5, help="number of SRAMs expected")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"check_sram_enables: reading {arguments.verilog} for {netlist.SRAM}")
    design = netlist.read_verilog(arguments.verilog)
    connections = netlist.Connectivity(design, netlist.read_liberty())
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
            enable_net = source(connections, design.net(pins[enable]))
            mode_net = source(connections, design.net(pins[mode]))
            if enable_net[0].startswith("const") or mode_net[0].startswith("const"):
                failures.append(f"{name}: {enable} from {enable_net[0]}, {mode} from {mode_net[0]}, a constant")
            elif enable_net != mode_net:
                failures.append(f"{name}: {enable} from {enable_net[0]}, {mode} from {mode_net[0]}"
                                f"{', inverted' if enable_net[1] != mode_net[1] else ''}")
            else:
                print(f"check_sram_enables: {name} {enable} and {mode} driven from {enable_net[0]}")

    # Report
    for failure in failures:
        print(f"check_sram_enables: FAIL {failure}")
    if failures:
        return 1
    print(f"check_sram_enables: each of {len(srams)} SRAMs has A_MEN with A_WEN and B_MEN with B_REN on one signal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
