#!/usr/bin/env python3
"""Slack at the D pins of the llr_data registers before and after release 1.8's ECO, from two sign-off runs.

The sign-off command's timing check writes the slack of every endpoint, with its start point, for each mode
and corner (timing/MODE/CORNER/sta.tsv in a run folder). For each LLR field this prints the least setup and
hold slack over its six register D pins in release 1.5's run and in release 1.8's, the bit-0 pin apart
(the pin that the ECO's gates drive), and each run's worst setup and hold endpoint.

It judges the plan's timing budget (specification, section "Release 1.8: symmetric LLR clamp by spare
cells", Timing budget) at every mode and corner: no D pin may lose more than --max-added ns of setup slack
against release 1.5, keep less than --min-setup ns, or have negative hold slack. It also fails on a missing
file, an unparsed slack row, or a D pin without a setup or hold slack.

    eco/llr_pin_slack.py --before RUN_FOLDER --after RUN_FOLDER [--max-added NS] [--min-setup NS]
"""

import argparse
import os
import re
import sys

REGISTER = re.compile(r"^dm_llr\.llr_data\[(\d+)\]\$_DFF_P_/D$")


def read_facts(path):
    """Return {(kind, bit): slack} for the llr_data D pins, and the worst slack of each kind."""
    if not os.path.isfile(path):
        sys.exit("llr_pin_slack: FAIL, no timing facts %s" % path)
    slacks = {}
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit("llr_pin_slack: FAIL, unparsed slack row in %s: %s" % (path, line.strip()))
            _, kind, _, value, end, start = fields[1:]
            if kind not in ("setup", "hold"):
                continue
            value = float(value)
            if kind not in worst or value < worst[kind][0]:
                worst[kind] = (value, end, start)
            match = REGISTER.match(end)
            if match:
                key = (kind, int(match.group(1)))
                slacks[key] = min(value, slacks.get(key, value))
    if set(worst) != {"setup", "hold"}:
        sys.exit("llr_pin_slack: FAIL, no setup or no hold slack in %s" % path)
    for kind in ("setup", "hold"):
        missing = [bit for bit in range(48) if (kind, bit) not in slacks]
        if missing:
            sys.exit("llr_pin_slack: FAIL, no %s slack at the D pins of llr_data bits %s in %s" % (kind, missing, path))
    return slacks, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True, help="run folder of release 1.5's layout")
    parser.add_argument("--after", required=True, help="run folder of release 1.8's layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
    parser.add_argument("--max-added", type=float, default=2.0, help="most setup slack a D pin may lose, ns")
    parser.add_argument("--min-setup", type=float, default=4.0, help="least setup slack a D pin may keep, ns")
    args = parser.parse_args()
    faults = []

    for mode in args.modes:
        for corner in args.corners:
            facts = [read_facts(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
                     for folder in (args.before, args.after)]
            print("llr_pin_slack: %s %s, least slack in ns, release 1.5 -> 1.8 (setup/hold)" % (mode, corner))
            for field in range(8):
                cells = []
                for label, bits in (("bit 0", [6 * field]), ("bits 1-5", range(6 * field + 1, 6 * field + 6))):
                    pairs = []
                    for slacks, _ in facts:
                        pairs.append("%+.3f/%+.3f" % (min(slacks[("setup", bit)] for bit in bits),
                                                      min(slacks[("hold", bit)] for bit in bits)))
                    cells.append("%s %s -> %s" % (label, pairs[0], pairs[1]))
                print("  field %d (llr_data[%d:%d]): %s" % (field, 6 * field + 5, 6 * field, "; ".join(cells)))
            (before, _), (after, _) = facts
            for bit in range(48):
                added = before[("setup", bit)] - after[("setup", bit)]
                where = "%s %s llr_data[%d] D" % (mode, corner, bit)
                if added > args.max_added:
                    faults.append("%s lost %.3f ns of setup slack, more than %.3f" % (where, added, args.max_added))
                if after[("setup", bit)] < args.min_setup:
                    faults.append("%s keeps %.3f ns of setup slack, less than %.3f" % (where, after[("setup", bit)], args.min_setup))
                if after[("hold", bit)] < 0:
                    faults.append("%s has hold slack %.3f ns" % (where, after[("hold", bit)]))
            for name, (_, worst) in zip(("release 1.5", "release 1.8"), facts):
                for kind in ("setup", "hold"):
                    value, end, start = worst[kind]
                    print("  worst %-5s %-11s %+.3f ns at %s from %s" % (kind, name, value, end, start))
    for fault in faults[:20]:
        print("fault: %s" % fault)
    if faults:
        print("llr_pin_slack: FAIL, %d D pins outside the budget" % len(faults))
        sys.exit(1)
    print("llr_pin_slack: pass, every D pin within the budget (at most %.3f ns lost, at least %.3f ns kept, hold >= 0)"
          % (args.max_added, args.min_setup))


if __name__ == "__main__":
    main()
