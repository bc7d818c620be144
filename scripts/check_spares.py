#!/usr/bin/env python3
# Spare cell distance check, and with --netlist the state of each spare cell after a metal-only fix
#
# With the netlist of the layout, each spare cell but the tie cells is free (every input on a net that a tie
# cell drives, and its output on no net or an unloaded one) or used (its output drives a load and an input is
# on a signal net). A cell that is neither, such as one whose inputs were moved but whose output drives nothing, is a
# fault. The distance rule is judged on every cluster, used or not; the distance from each logic cell to the
# nearest cluster whose gates are all still free is reported beside it.
import argparse
import math
import re
import sys

import netlist

# Cells of one cluster by name suffix
MIX = {
    "flop": "sg13g2_sdfrbpq_1",
    "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1",
    "buf": "sg13g2_buf_2",
    "inv0": "sg13g2_inv_1",
    "inv1": "sg13g2_inv_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "nand2": "sg13g2_nand2_1",
    "tielo0": "sg13g2_tielo",
    "tielo1": "sg13g2_tielo",
    "tiehi0": "sg13g2_tiehi",
}
# Output pin of each cell of the mix that is not a tie cell; the others drive Y
OUTPUT_PIN = {"flop": "Q", "mux2": "X", "xor2": "X", "buf": "X"}
SPARE = re.compile(r"^spare_(\w+?)_(" + "|".join(MIX) + r")$")

# Cells that hold no logic: fill, decap, antenna diodes, taps and ties
NO_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


def main():
    parser = argparse.ArgumentParser(description="Measure the distance from every logic cell to its nearest spare cluster.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance in um")
    parser.add_argument("--netlist", help="netlist of the layout, to tell used spare cells from free ones")
    parser.add_argument("--used", type=int, help="number of spare cells that the fix uses, with --netlist")
    arguments = parser.parse_args()

    # Read the layout
    print(f"check_spares: reading {arguments.def_file}")
    sizes = netlist.read_lef_sizes()
    layout = netlist.Def(arguments.def_file)
    faults = []

    # Group the spare cells into clusters
    clusters = {}
    logic = []
    for name, (master, x, y, orientation) in layout.components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                faults.append(f"{name}: not a cell of the spare mix")
                continue
            if x is None:
                faults.append(f"{name}: not placed")
                continue
            cluster, role = match.groups()
            if master != MIX[role]:
                faults.append(f"{name}: {master}, expected {MIX[role]}")
            clusters.setdefault(cluster, {})[role] = layout.centre(name, sizes)
            continue
        if NO_LOGIC.match(master) or x is None:
            continue
        kind = sizes[master][2] if master in sizes else ""
        if kind == "CORE":
            logic.append((name, *layout.centre(name, sizes)))

    # Every cluster holds the whole mix
    for cluster, cells in sorted(clusters.items()):
        missing = sorted(set(MIX) - set(cells))
        if missing:
            faults.append(f"cluster {cluster}: lacks {', '.join(missing)}")
    if not clusters:
        faults.append("no spare cluster in the layout")
    if not logic:
        faults.append("no logic cell in the layout")

    # Measure from each logic cell to the nearest cluster centre
    # The centre of a cluster is the mean of its cells' centres, and distances are straight lines.
    centres = []
    for cluster, cells in clusters.items():
        centres.append((cluster, sum(x for x, _ in cells.values()) / len(cells),
                        sum(y for _, y in cells.values()) / len(cells)))
    worst = (-1.0, "-", "-")
    over = 0
    for name, x, y in logic:
        distance, cluster = min((math.hypot(x - centre_x, y - centre_y), cluster)
                                for cluster, centre_x, centre_y in centres) if centres else (math.inf, "-")
        if distance > arguments.limit:
            over += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)

    # Used and free spare cells
    # Tie cells are left out, since a fix uses a tie cell through the inputs that it holds. The flop is free
    # while its clock, reset and data inputs are all tied and its output drives nothing, like a gate.
    used_clusters = set()
    if arguments.netlist:
        design = netlist.read_verilog(arguments.netlist)
        drivers = {}
        loads = {}
        for name, (cell_type, pins) in design.instances.items():
            cell = cell_type if isinstance(cell_type, str) else getattr(cell_type, "name", str(cell_type))
            for pin, net in pins.items():
                if pin in ("Y", "Q", "X", "L_HI", "L_LO"):
                    drivers[design.net(net)] = (name, cell)
                else:
                    loads[design.net(net)] = loads.get(design.net(net), 0) + 1
        outputs = set(design.outputs)
        used = []
        free = 0
        for name, (cell_type, pins) in sorted(design.instances.items()):
            match = SPARE.match(name)
            if not match or match.group(2).startswith("tie"):
                continue
            cluster, role = match.groups()
            output_pin = OUTPUT_PIN.get(role, "Y")
            inputs = {pin: design.net(net) for pin, net in pins.items() if pin != output_pin}
            tied = [pin for pin, net in inputs.items() if net in drivers and drivers[net][1].startswith("sg13g2_tie")]
            output = design.net(pins[output_pin]) if output_pin in pins else None
            driving = output is not None and (loads.get(output, 0) > 0 or output in outputs)
            if len(tied) == len(inputs) and not driving:
                free += 1
            elif driving and len(tied) < len(inputs):
                used.append((cluster, role, sorted(set(inputs) - set(tied)), sorted(tied)))
                used_clusters.add(cluster)
            else:
                faults.append(f"spare_{cluster}_{role}: neither free nor used: inputs on ties {sorted(tied)} of "
                              f"{sorted(inputs)}, output {'drives a load' if driving else 'drives nothing'}")
        print(f"spare cells used {len(used)}, free {free}, in {len(used_clusters)} used clusters")
        for cluster, role, moved, tied in used:
            print(f"used spare_{cluster}_{role}: inputs on signals {','.join(moved)}"
                  + (f", on ties {','.join(tied)}" if tied else ""))
        if arguments.used is not None and len(used) != arguments.used:
            faults.append(f"{len(used)} spare cells used, {arguments.used} expected")
        whole = [(cluster, x, y) for cluster, x, y in centres if cluster not in used_clusters]
        reach = max(min(math.hypot(x - centre_x, y - centre_y) for _, centre_x, centre_y in whole)
                    for _, x, y in logic) if whole and logic else math.inf
        print(f"worst distance to a cluster with every gate free {reach:.1f} um (reported, not judged)")
    elif arguments.used is not None:
        faults.append("--used needs --netlist")

    # Report and judge
    spare_cells = sum(len(cells) for cells in clusters.values())
    print(f"clusters {len(clusters)}, spare cells {spare_cells}, logic cells {len(logic)}")
    print(f"worst cell {worst[1]}, {worst[0]:.1f} um from cluster {worst[2]} (limit {arguments.limit:.1f} um)")
    print(f"logic cells beyond the limit {over}")
    for fault in faults[:10]:
        print(f"fault: {fault}")
    if over or faults:
        print("check_spares: FAIL")
        sys.exit(1)
    print("check_spares: pass")


if __name__ == "__main__":
    main()
