#!/usr/bin/env python3
"""Estimate the SRAM power that the ECO of release 1.5 saves, from the Liberty and the workload's activity.

The SRAM's Liberty gives each clock edge of a port an internal energy chosen by the port's MEN, WEN and REN
(the 'when' of each internal_power group of A_CLK and B_CLK). Release 1.4 ties A_WEN and B_REN to 1, so an
idle edge of port A costs the energy of "!A_MEN & A_WEN & !A_REN" and one of port B that of
"!B_MEN & !B_WEN & B_REN". With the ECO, WEN and REN follow MEN, and an idle edge costs that of MEN, WEN and
REN all 0. The saving of a port is its idle edges per second times the difference of the two energies.

The idle fraction of a port is one less the high probability of its MEN pin in the workload, taken from the
activity that the sign-off command annotated for its power check (activity/activity.tcl in a run folder).
Its rising clock edges per second are half its clock pin's transition density there.

The script also works out what a static power analysis gives for the ECO when it evaluates each 'when' with
the pins taken as independent: with WEN on MEN's net, the probability of "A_MEN & A_WEN" is then the square of
MEN's probability in place of MEN's probability itself, which understates the access energy. Both figures
rest on the SRAM's Liberty and are estimates.
"""

import argparse
import json
import re
import sys

PORTS = {
    "A": {"clock": "A_CLK", "enable": "A_MEN", "tied": {"A_WEN": 1, "A_REN": 0}, "follows": "A_WEN"},
    "B": {"clock": "B_CLK", "enable": "B_MEN", "tied": {"B_WEN": 0, "B_REN": 1}, "follows": "B_REN"},
}


def pin_block(text, pin):
    """Return the text of one pin group of the Liberty."""
    head = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % re.escape(pin), text)
    if not head:
        sys.exit("sram_idle_power: FAIL, no pin %s in the Liberty" % pin)
    depth = 1
    index = head.end()
    while depth:
        if index >= len(text):
            sys.exit("sram_idle_power: FAIL, pin %s is not closed" % pin)
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[head.end():index - 1]


def clock_energies(text, clock):
    """Return [(when, rise energy in pJ)] of a clock pin's internal power groups."""
    block = pin_block(text, clock)
    groups = re.findall(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]+)\"\s*;\s*"
                        r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)\"?\s*\)",
                        block)
    if len(groups) != 8:
        sys.exit("sram_idle_power: FAIL, %d internal power groups with a rise energy on %s, 8 expected"
                 % (len(groups), clock))
    return [(when, float(value)) for when, value in groups]


def holds(when, values):
    """Evaluate a 'when' of and-ed, possibly negated pins for the given pin values."""
    result = True
    for term in when.split("&"):
        term = term.strip()
        negated = term.startswith("!")
        name = term.lstrip("!").strip()
        if name not in values:
            sys.exit("sram_idle_power: FAIL, unparsed term %r in %r" % (term, when))
        result = result and (values[name] == 0 if negated else values[name] == 1)
    return result


def energy_of(energies, values):
    matching = [energy for when, energy in energies if holds(when, values)]
    if len(matching) != 1:
        sys.exit("sram_idle_power: FAIL, %d groups match %s" % (len(matching), values))
    return matching[0]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("sram_idle_power: FAIL, no activity in %s" % path)
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty at the power corner")
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off run's power check")
    parser.add_argument("--srams", nargs="+", required=True, help="SRAM instance names")
    parser.add_argument("--before", help="report.json of the sign-off run of release 1.4's layout")
    parser.add_argument("--after", help="report.json of the sign-off run of the ECO layout")
    parser.add_argument("--measured", help="report.json of a sign-off run of a layout with release 1.5's function"
                        " (WEN and REN on MEN's nets), whose power is given with the SRAM correction, by group")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the figures of --measured, such as 135/120 for another clock")
    parser.add_argument("--limit", type=float, help="most power in mW, after the correction and the factor")
    args = parser.parse_args()
    if args.limit is not None and not args.measured:
        sys.exit("sram_idle_power: FAIL, --limit needs --measured")

    with open(args.liberty) as source:
        text = source.read()
    activity = read_activity(args.activity)

    print("sram_idle_power: Liberty %s, activity %s" % (args.liberty, args.activity))
    print("%-24s %4s %9s %9s %10s %10s %10s %12s" % ("sram", "port", "edges_M/s", "idle_pct", "idle_pJ_1.4",
                                                     "idle_pJ_1.5", "saving_mW", "indep_drop_mW"))
    total_saving = 0.0
    total_independent = 0.0
    for sram in args.srams:
        for port, pins in PORTS.items():
            energies = clock_energies(text, pins["clock"])
            for pin in (pins["clock"], pins["enable"]):
                if "%s.%s" % (sram, pin) not in activity:
                    sys.exit("sram_idle_power: FAIL, no activity for %s.%s" % (sram, pin))
            density, _ = activity["%s.%s" % (sram, pins["clock"])]
            edges = density / 2.0
            _, high = activity["%s.%s" % (sram, pins["enable"])]
            idle = 1.0 - high

            # Release 1.4: the tied pins at their values; release 1.5: the followed pin equals MEN
            def state(enable, follows):
                values = dict(pins["tied"])
                values[pins["enable"]] = enable
                if follows is not None:
                    values[pins["follows"]] = follows
                return values

            before = high * energy_of(energies, state(1, None)) + idle * energy_of(energies, state(0, None))
            after = high * energy_of(energies, state(1, 1)) + idle * energy_of(energies, state(0, 0))
            independent = sum((high if m else idle) * (high if f else idle) * energy_of(energies, state(m, f))
                              for m in (0, 1) for f in (0, 1))
            saving = (before - after) * edges * 1e-9
            drop = (before - independent) * edges * 1e-9
            total_saving += saving
            total_independent += drop
            print("%-24s %4s %9.2f %9.2f %10.4f %10.4f %10.4f %12.4f" % (
                sram, port, edges / 1e6, 100 * idle, energy_of(energies, state(0, None)),
                energy_of(energies, state(0, 0)), saving, drop))
    print("sram_idle_power: estimated saving %.3f mW (idle edges at the Liberty's energies)" % total_saving)
    print("sram_idle_power: drop that an analysis taking MEN and WEN or REN as independent shows: %.3f mW"
          % total_independent)

    # The measured figures of both sign-off runs, beside the estimate
    if args.before and args.after:
        figures = []
        for path in (args.before, args.after):
            with open(path) as source:
                report = json.load(source)
            try:
                figures.append((report["figures"]["power_mw"], report["figures"]["macro_power_mw"]))
            except KeyError as missing:
                sys.exit("sram_idle_power: FAIL, no figure %s in %s" % (missing, path))
        (total_1, sram_1), (total_2, sram_2) = figures
        print("sram_idle_power: measured SRAM power %.3f mW in release 1.4's run, %.3f mW in the ECO's run: %.3f mW less"
              % (sram_1, sram_2, sram_1 - sram_2))
        print("sram_idle_power: measured power %.3f mW and %.3f mW: %.3f mW less" % (total_1, total_2, total_1 - total_2))
        print("sram_idle_power: estimated power of the ECO layout, release 1.4's measured power less the estimated"
              " saving: %.3f mW, SRAMs %.3f mW" % (total_1 - total_saving, sram_1 - total_saving))

        # The measured drop must be the one that independent pins give, or the explanation does not hold
        measured_drop = sram_1 - sram_2
        if abs(measured_drop - total_independent) > 0.02 * max(total_independent, 0.01):
            sys.exit("sram_idle_power: FAIL, the measured SRAM drop of %.3f mW is not the %.3f mW that independent"
                     " pins give" % (measured_drop, total_independent))
        correction = total_independent - total_saving
        print("sram_idle_power: the measured drop is within 2 %% of the one that independent pins give; the ECO's"
              " measured power with the SRAM clock energies taken at WEN or REN equal to MEN: %.3f mW, SRAMs %.3f mW"
              % (total_2 + correction, sram_2 + correction))

    # A run of a layout with release 1.5's function, with the SRAMs' figure corrected by group
    # The power analysis counts each SRAM access at the square of its probability there, which the
    # correction above (the independent drop less the saving, from this run's own activity) puts back.
    if args.measured:
        with open(args.measured) as source:
            report = json.load(source)
        groups = (("clock", "clock_power_mw"), ("registers", "sequential_power_mw"),
                  ("other logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw"), ("all", "power_mw"))
        try:
            measured = {name: report["figures"][key] for name, key in groups}
        except KeyError as missing:
            sys.exit("sram_idle_power: FAIL, no figure %s in %s" % (missing, args.measured))
        correction = total_independent - total_saving
        corrected = dict(measured)
        corrected["SRAMs"] += correction
        corrected["all"] += correction
        print("sram_idle_power: %s, SRAM correction %+.3f mW, figures times %.4f" % (args.measured, correction, args.scale))
        print("%-12s %12s %12s" % ("group", "measured_mW", "estimate_mW"))
        for name, _ in groups:
            print("%-12s %12.3f %12.3f" % (name, measured[name] * args.scale, corrected[name] * args.scale))
        estimate = corrected["all"] * args.scale
        if args.limit is not None:
            if estimate > args.limit:
                sys.exit("sram_idle_power: FAIL, the estimate of %.3f mW is over the limit of %.3f mW" % (estimate, args.limit))
            print("sram_idle_power: PASS, the estimate of %.3f mW is within the limit of %.3f mW" % (estimate, args.limit))


if __name__ == "__main__":
    main()
