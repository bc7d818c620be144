#!/usr/bin/env python3
"""Put one pin of an instance back on the net of another of its pins, in a copy of a netlist.

The bad case of the ECO's equivalence proof: with an SRAM's A_WEN moved back beside A_DLY, on the tie-high
net that release 1.4 gives it, the ECO netlist no longer matches the patched RTL. The script fails if the
instance or either pin is not found, or if the pin is on that net already.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="instance name, without the escape")
    parser.add_argument("pin", help="the pin to move")
    parser.add_argument("beside", help="the pin whose net it moves to")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    head = re.search(r"\s\\?%s\s+\(" % re.escape(args.instance), text)
    if not head:
        sys.exit("tie_pin: FAIL, no instance %s in %s" % (args.instance, args.netlist))
    end = text.index(");", head.end())
    body = text[head.end():end]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    for pin in (args.pin, args.beside):
        if pin not in pins:
            sys.exit("tie_pin: FAIL, %s has no pin %s" % (args.instance, pin))
    if pins[args.pin].strip() == pins[args.beside].strip():
        sys.exit("tie_pin: FAIL, %s/%s is on %s already" % (args.instance, args.pin, pins[args.beside]))
    new_body, count = re.subn(r"\.%s\([^()]*\)" % args.pin, ".%s(%s)" % (args.pin, pins[args.beside]), body)
    if count != 1:
        sys.exit("tie_pin: FAIL, %d connections of %s/%s" % (count, args.instance, args.pin))
    with open(args.output, "w") as sink:
        sink.write(text[:head.end()] + new_body + text[end:])
    print("tie_pin: %s/%s moved from %s to %s, beside %s" % (args.instance, args.pin, pins[args.pin].strip(),
                                                            pins[args.beside].strip(), args.beside))


if __name__ == "__main__":
    main()
