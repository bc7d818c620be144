# Remove ports from a flat netlist

import argparse
import re
import sys


def remove_ports(text, names):
    """The netlist with the named ports left out of the module header and declared as wires."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"no port {', '.join(missing)} in the module header")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # declare each removed port as a wire of the same width
    for name in names:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text, count=1)
        if count != 1:
            raise ValueError(f"no declaration of port {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = remove_ports(text, arguments.ports)
    except ValueError as error:
        print(f"remove_ports: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"remove_ports: {arguments.output} without {', '.join(arguments.ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
