#!/usr/bin/env python3
# Register fanout check
import argparse
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="Count each register's loads through buffers and inverters.")
    parser.add_argument("verilog")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    # Read the netlist against the library
    print(f"check_fanout: reading {arguments.verilog}")
    cells = netlist.read_liberty()
    design = netlist.read_verilog(arguments.verilog)
    connections = netlist.Connectivity(design, cells)

    # Count the real loads of every register output
    # A register that reaches a clock, scan enable or reset pin drives a tree of its own and is exempt.
    counted = []
    exempt = []
    for name, (cell_type, pins) in design.instances.items():
        cell = cells.get(cell_type)
        if cell is None or not cell.sequential or cell.clock_gate or cell.memory:
            continue
        for pin in sorted(cell.outputs & set(pins)):
            loads = connections.real_loads(design.net(pins[pin]))
            roles = set()
            scan_loads = 0
            for load, load_pin, _ in loads:
                if not load:
                    continue
                load_cell = connections.cell(load)
                if load_pin in load_cell.clock_pins:
                    roles.add("clock")
                elif load_pin in load_cell.scan_enable_pins:
                    roles.add("scan enable")
                elif load_pin in load_cell.reset_pins:
                    roles.add("reset")
                elif load_pin in load_cell.scan_data_pins:
                    scan_loads += 1
            entry = (len(loads), scan_loads, f"{name}/{pin}", cell_type, ", ".join(sorted(roles)))
            (exempt if roles else counted).append(entry)

    # Report the heaviest registers
    counted.sort(reverse=True)
    exempt.sort(reverse=True)
    print(f"check_fanout: {len(counted)} register outputs counted, {len(exempt)} exempt as drivers of "
          f"clock, scan enable or reset pins")
    print(f"{'loads':>6} {'scan':>5}  register output")
    for loads, scan_loads, pin, cell_type, _ in counted[:arguments.show]:
        print(f"{loads:>6} {scan_loads:>5}  {pin} ({cell_type})")
    for loads, _, pin, cell_type, roles in exempt[:3]:
        print(f"exempt: {loads} loads at {pin} ({cell_type}), drives {roles} pins")

    # Judge
    over = [entry for entry in counted if entry[0] > arguments.limit]
    if over:
        print(f"check_fanout: FAIL, {len(over)} register outputs feed more than {arguments.limit} loads")
        sys.exit(1)
    worst = counted[0][0] if counted else 0
    print(f"check_fanout: pass, the most loads on a register output is {worst} (limit {arguments.limit})")


if __name__ == "__main__":
    main()
