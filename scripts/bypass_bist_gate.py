#!/usr/bin/env python3
"""Write a copy of a final netlist whose SRAM BIST enables bypass the scan and test gate.

The bad input of the scan shift simulation's BIST watch: each macro's A_BIST_EN and B_BIST_EN take the
output of the memory test controller's enable register for that macro directly, so a state shifted into
the controller reaches the macros while scan_en and test_mode are 1.

    scripts/bypass_bist_gate.py NETLIST OUTPUT
"""
import os
import re
import sys

# macro instance and the index of its controller copy, in the order of the read data
MACROS = {"pb_store.sram_p0.macro": 0, "pb_store.sram_p1.macro": 1, "pb_store.sram_e0.macro": 2,
          "pb_store.sram_e1.macro": 3, "pb_store.sram_e2.macro": 4}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: bypass_bist_gate.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    rewired = 0
    for macro, index in MACROS.items():
        register = f"\\mbist_ctrl.macro[{index}].enable_reg "
        if register not in text:
            raise SystemExit(f"bypass_bist_gate: no net {register.strip()} in {sys.argv[1]}")
        header = re.search(re.escape(os.environ.get("FLOW_SRAM", "RM_IHPSG13_2P_512x32_c2_bm_bist")) + r"\s+" + re.escape("\\" + macro) + r"\s*\(", text)
        if not header:
            raise SystemExit(f"bypass_bist_gate: no instance {macro}")
        end = text.index(");", header.end())
        body = text[header.end():end]
        body, count = re.subn(r"\.([AB])_BIST_EN\([^()]*\)", lambda m: f".{m.group(1)}_BIST_EN({register})", body)
        if count != 2:
            raise SystemExit(f"bypass_bist_gate: {macro} has {count} BIST enable pins, expected 2")
        text = text[:header.end()] + body + text[end:]
        rewired += count
    open(sys.argv[2], "w").write(text)
    print(f"bypass_bist_gate: {rewired} BIST enable pins joined to their enable registers")


if __name__ == "__main__":
    main()
