#!/usr/bin/env python3
"""Write a copy of a netlist in which the gate that drives a register's data pin is broken.

The gate's second input is joined to the net of its first, so the gate reads one net on both pins. The
register is named in the case file, one name a line, with # comments.

    scripts/break_gate.py CASE NETLIST OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    case, source, out = sys.argv[1:]
    names = [line.split("#")[0].strip() for line in open(case)]
    names = [name for name in names if name]
    if len(names) != 1:
        raise SystemExit(f"break_gate: {case} names {len(names)} registers, expected 1")
    register = names[0]
    text = open(source).read()

    # find the register and the net on its D pin
    match = re.search(r"\n  sg13g2_\w+ \\" + re.escape(register) + r"\$\S*\s+\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"break_gate: no register {register} in {source}")
    data = re.search(r"\.D\(([^)]*?)\s*\)", match.group(1))
    if not data:
        raise SystemExit(f"break_gate: register {register} has no D pin")
    net = data.group(1).strip()

    # find the gate that drives it and join its second input to its first
    gates = re.finditer(r"\n  (sg13g2_\w+) (\S+) \((.*?)\);", text, re.S)
    for gate in gates:
        pins = re.findall(r"\.(\w+)\(([^)]*?)\s*\)", gate.group(3))
        outputs = [value.strip() for pin, value in pins if pin in ("X", "Y")]
        if net not in outputs:
            continue
        inputs = [(pin, value.strip()) for pin, value in pins if pin not in ("X", "Y")]
        if len(inputs) < 2 or inputs[0][1] == inputs[1][1]:
            raise SystemExit(f"break_gate: gate {gate.group(2)} ({gate.group(1)}) has no second input to join")
        body = gate.group(3).replace(f".{inputs[1][0]}({inputs[1][1]}", f".{inputs[1][0]}({inputs[0][1]}", 1)
        broken = gate.group(0).replace(gate.group(3), body)
        open(out, "w").write(text[:gate.start()] + broken + text[gate.end():])
        print(f"break_gate: {gate.group(1)} {gate.group(2)} before {register} reads {inputs[0][1]} on "
              f"{inputs[0][0]} and {inputs[1][0]}")
        return 0
    raise SystemExit(f"break_gate: no gate drives {net}, the D pin of {register}")


if __name__ == "__main__":
    sys.exit(main())
