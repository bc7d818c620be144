#!/usr/bin/env python3
"""Standard-cell growth from synthesis to the last layout database, by stage and kind."""
import argparse
import collections
import os
import re
import sys

# Stage databases in flow order; the floorplan holds the synthesized netlist as read
STAGES = ["floorplan", "scan_swap", "pdn", "place_global", "register_copies", "scan_stitch", "spares", "placed", "4_cts", "5_1_grt",
          "5_route", "6_final"]

# Added cells named by the step that made them
NAMED_KINDS = [
    (r"^FILLER_", "fill"),
    (r"^ANTENNA_", "antenna diode"),
    (r"^(clkbuf_|clkload|clk_sram_)", "clock tree buffer"),
    (r"^hold\d", "hold buffer"),
    (r"^(input|output)\d+$", "port buffer"),
    (r"_part\d+$", "port buffer copy"),
    (r"^(test_mode|rst_n|ring_rst_n|ring_upd)_buffer", "port buffer kept from repair"),
    (r"_copy\d+\$_\w+_$", "register copy for the fanout limit"),
    (r"_copy\d+_inverter$", "inverter of a register copy"),
    (r"^scan_out_buffer_", "scan output buffer"),
    (r"^core_reset\w*_buffer$", "core reset tree buffer"),
    (r"^scan_enable\w*_buffer$", "scan enable tree buffer"),
    (r"^scan_data_tie$", "scan data tie"),
    (r"^fanout\d", "fanout buffer"),
    (r"^load_slew\d", "slew buffer"),
    (r"^max_cap\d", "capacitance buffer"),
    (r"^(max_length|wire)\d", "wire length buffer"),
    (r"^rebuffer\d", "timing buffer"),
    (r"^remap\d", "logic rebuilt for timing"),
    (r"^(clone|split)\d", "gate copy for timing"),
]


def cell_kind(name, master, root_master, root_name, loads, macro_loads):
    """Return the kind of an added cell from its name, master, loads and the root of its buffer tree."""
    if name.startswith("spare_"):
        return "spare cell"
    if master.startswith("sg13g2_tie"):
        return "tie cell at macro pins" if macro_loads not in ("-", "0") else "tie cell"
    kind = "other"
    base = name.split(".")[-1]
    for pattern, named in NAMED_KINDS:
        if re.search(pattern, base):
            kind = named
            break
    if kind in ("timing buffer", "fanout buffer", "slew buffer", "other") and re.match(r"sg13g2_(buf|inv)_", master):
        if root_master.startswith("sg13g2_tie"):
            kind += ", on a constant"
        elif root_master == "port" and root_name == "scan_en":
            kind += ", scan enable"
    if kind == "other":
        kind = "other buffer" if re.match(r"sg13g2_(buf|inv)_", master) else "other logic"
    return kind


def synthesis_kind(master):
    """Return the kind of a cell that synthesis made."""
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "synthesis buffer or inverter"
    if master.startswith("sg13g2_tie"):
        return "synthesis tie cell"
    return "synthesis logic"


def read_list(path):
    """Read one stage's cell list: name -> (master, root master, root name, loads, macro loads)."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"cell_growth: FAIL unreadable line in {path}: {line.strip()}")
            cells[fields[0]] = tuple(fields[1:])
    return cells


def print_table(title, header, rows, out):
    """Print a plain text table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", help="folder of the cell lists, one STAGE.tsv a database")
    parser.add_argument("--last", default="6_final", choices=STAGES, help="last stage to count")
    parser.add_argument("--out", help="file for the tables, beside the printout")
    arguments = parser.parse_args()

    # Read every stage up to the last; a missing list fails
    stages = STAGES[:STAGES.index(arguments.last) + 1]
    lists = {}
    for stage in stages:
        path = os.path.join(arguments.lists, f"{stage}.tsv")
        if not os.path.exists(path):
            sys.exit(f"cell_growth: FAIL no cell list for stage {stage} ({path})")
        print(f"cell_growth: reading {path}")
        lists[stage] = read_list(path)

    # Follow each cell from stage to stage
    born = {name: "synthesis" for name in lists[stages[0]]}
    kind_of = {name: synthesis_kind(fields[0]) for name, fields in lists[stages[0]].items()}
    summary = []
    added = collections.defaultdict(collections.Counter)
    removed = collections.defaultdict(collections.Counter)
    for previous, stage in zip(stages, stages[1:]):
        before, after = lists[previous], lists[stage]
        resized = 0
        for name, fields in after.items():
            if name not in before:
                if name not in born:
                    born[name] = stage
                    kind_of[name] = cell_kind(name, *fields)
                added[stage][kind_of[name]] += 1
            elif fields[0] != before[name][0]:
                resized += 1
        for name in before:
            if name not in after:
                removed[stage][kind_of[name]] += 1
        fill = sum(1 for name in after if kind_of[name] == "fill")
        summary.append([stage, len(after) - fill, sum(added[stage].values()) - added[stage]["fill"],
                        sum(removed[stage].values()) - removed[stage]["fill"], resized, fill])

    out = sys.stdout
    tables = open(arguments.out, "w") if arguments.out else None

    def emit(*args):
        print_table(*args, out)
        if tables:
            print_table(*args, tables)

    # Cells at each stage
    first = len(lists[stages[0]])
    emit("Standard cells at each stage, fill cells apart", ["stage", "cells", "added", "removed", "resized", "fill"],
         [[stages[0], first, "-", "-", "-", 0]] + summary)

    # Added and removed cells by stage and kind
    kinds = sorted({kind for counter in list(added.values()) + list(removed.values()) for kind in counter} - {"fill"})
    rows = []
    for kind in kinds:
        row = [kind]
        for stage in stages[1:]:
            plus, minus = added[stage][kind], removed[stage][kind]
            row.append(f"+{plus}/-{minus}" if plus or minus else "")
        rows.append(row)
    emit("Standard cells added and removed by kind and stage", ["kind"] + stages[1:], rows)

    # Cells of the last stage by kind and the stage that added them
    last = lists[stages[-1]]
    standing = collections.defaultdict(collections.Counter)
    for name in last:
        standing[kind_of[name]][born[name]] += 1
    origin = ["synthesis"] + stages[1:]
    rows = []
    for kind in sorted(standing, key=lambda kind: (kind.startswith("synthesis") is False, kind)):
        if kind == "fill":
            continue
        counts = standing[kind]
        rows.append([kind, sum(counts.values())] + [counts[stage] or "" for stage in origin])
    synthesis_removed = first - sum(1 for name in last if born[name] == "synthesis")
    total = len(last) - sum(standing["fill"].values())
    rows.append(["synthesis cells removed", -synthesis_removed] + [""] * len(origin))
    rows.append(["total", total] + [""] * len(origin))
    emit(f"Standard cells of {stages[-1]} by kind and the stage that added them, {total - first:+d} over synthesis",
         ["kind", "cells"] + origin, rows)

    # Ties and their loads in the last stage
    ties = [fields for fields in last.values() if fields[0].startswith("sg13g2_tie")]
    by_loads = collections.Counter((int(fields[3]), int(fields[4]) > 0) for fields in ties)
    emit(f"Tie cells of {stages[-1]} by load count", ["loads", "drives macro pins", "ties"],
         [[loads, "yes" if macro else "no", count] for (loads, macro), count in sorted(by_loads.items())])
    if tables:
        tables.close()


if __name__ == "__main__":
    main()
