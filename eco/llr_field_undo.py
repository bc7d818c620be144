#!/usr/bin/env python3
"""Put one register's D pin back on the net that an earlier netlist gives it, in a copy of a netlist.

The bad case of release 1.8's equivalence proof: with the bit-0 register of one LLR field back on the net
that release 1.5 drives it with, that field keeps the old clamp to [-32, 31], and the layout's netlist no
longer matches the patched RTL. The script fails if the register or its D pin is missing from either
netlist, if the earlier net is not in the netlist, or if the pin is on that net already.

    eco/llr_field_undo.py NETLIST EARLIER_NETLIST OUTPUT REGISTER
"""

import argparse
import re
import sys


def d_net(text, instance, path):
    """Return the span of the net on the D pin of an instance, and the net."""
    head = re.search(r"\s\\?%s\s+\(" % re.escape(instance), text)
    if not head:
        sys.exit("llr_field_undo: FAIL, no instance %s in %s" % (instance, path))
    end = text.index(");", head.end())
    pin = re.compile(r"\.D\(([^()]*)\)").search(text, head.end(), end)
    if not pin:
        sys.exit("llr_field_undo: FAIL, %s has no D pin in %s" % (instance, path))
    return pin.span(1), pin.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("earlier")
    parser.add_argument("output")
    parser.add_argument("register", help="instance name, without the escape")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.earlier) as source:
        earlier = source.read()
    (start, end), now = d_net(text, args.register, args.netlist)
    _, before = d_net(earlier, args.register, args.earlier)
    if now == before:
        sys.exit("llr_field_undo: FAIL, %s/D is on %s in both netlists" % (args.register, now))
    if not re.search(r"[(\s]%s[)\s]" % re.escape(before), text):
        sys.exit("llr_field_undo: FAIL, net %s is not in %s" % (before, args.netlist))
    with open(args.output, "w") as target:
        target.write(text[:start] + before + text[end:])
    print("llr_field_undo: %s/D moved from %s back to %s" % (args.register, now, before))


if __name__ == "__main__":
    main()
