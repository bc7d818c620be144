#!/usr/bin/env python3
"""Slack at the SRAM enable pins before and after the ECO, from two sign-off runs' timing facts.

The sign-off command's timing check writes the slack of every endpoint, with its start point, for each mode
and corner (timing/MODE/CORNER/sta.tsv in a run folder). For each SRAM this prints the setup and hold slack at
A_MEN, A_WEN, B_MEN and B_REN in release 1.4's run and in the ECO's, and each run's worst setup and hold
endpoint. In release 1.4 A_WEN and B_REN are tied, so they have no timing ('tied'). The script fails on a
missing file, an unparsed slack row, or an enable pin without a slack.

    eco/pin_slack.py --before RUN_FOLDER --after RUN_FOLDER --srams NAME...
"""

import argparse
import os
import sys

PINS = ["A_MEN", "A_WEN", "B_MEN", "B_REN"]
ENABLES = {"A_MEN", "B_MEN"}


def read_facts(path):
    """Return {(side, pin): (slack, start)} with the least slack of each endpoint, and the worst of each side."""
    if not os.path.isfile(path):
        sys.exit("pin_slack: FAIL, no timing facts %s" % path)
    slacks = {}
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit("pin_slack: FAIL, unparsed slack row in %s: %s" % (path, line.strip()))
            side, kind, _, value, end, start = fields[1:]
            if kind not in ("setup", "hold"):
                continue
            value = float(value)
            key = (kind, end)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, start)
            if kind not in worst or value < worst[kind][0]:
                worst[kind] = (value, end, start)
    if set(worst) != {"setup", "hold"}:
        sys.exit("pin_slack: FAIL, no setup or no hold slack in %s" % path)
    return slacks, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="run folder of release 1.4's layout")
    parser.add_argument("--after", required=True, help="run folder of the ECO layout")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    args = parser.parse_args()

    for mode in args.modes:
        for corner in args.corners:
            facts = [read_facts(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
                     for folder in (args.before, args.after)]
            print("pin_slack: %s %s, slack in ns, release 1.4 -> ECO" % (mode, corner))
            for sram in args.srams:
                cells = []
                for pin in PINS:
                    figures = []
                    for index, (slacks, _) in enumerate(facts):
                        pair = []
                        for kind in ("setup", "hold"):
                            key = (kind, "%s/%s" % (sram, pin))
                            if key in slacks:
                                pair.append("%+.3f" % slacks[key][0])
                            elif pin in ENABLES or index == 0:
                                if pin in ENABLES:
                                    sys.exit("pin_slack: FAIL, no %s slack at %s/%s in %s %s" % (kind, sram, pin, mode, corner))
                                pair.append("tied")
                            else:
                                sys.exit("pin_slack: FAIL, no %s slack at %s/%s in the ECO's %s %s" % (kind, sram, pin, mode, corner))
                        figures.append("/".join(pair))
                    cells.append("%s %s -> %s" % (pin, figures[0], figures[1]))
                print("  %-24s %s" % (sram, "; ".join(cells)))
            for name, (_, worst) in zip(("release 1.4", "ECO"), facts):
                for kind in ("setup", "hold"):
                    value, end, start = worst[kind]
                    print("  worst %-5s %-11s %+.3f ns at %s from %s" % (kind, name, value, end, start))


if __name__ == "__main__":
    main()
