# Floorplan and scan check

import argparse
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", os.environ.get("FLOW_SRAM", "RM_IHPSG13_2P_512x32_c2_bm_bist") + ".lef"),
]
SRAM_MASTER = os.environ.get("FLOW_SRAM", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SRAM_SLOTS = {"E0": "sram_e0", "E1": "sram_e1", "E2": "sram_e2", "P0": "sram_p0", "P1": "sram_p1"}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")

# Targets of the specification
UTILISATION = 53.0
UTILISATION_TOLERANCE = 2.0
LEAST_WIDTH = 2240.0
EDGE_KEEP = 70.0
CHANNEL = (60.0, 90.0)
HALO = 5.0
CORE_CHAINS = 7
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = ("Metal1", "Metal5")
PIN_SIDES = [
    ("cin_", "west", "lower"),
    ("ein_", "west", "lower"),
    ("ret_", "west", "upper"),
    ("cmb_", "east", "lower"),
    ("llr_", "east", "upper"),
    ("ring_", "north", None),
    ("scan_", "north", None),
    ("test_mode", "north", None),
    ("mbist_", "north", None),
    ("clk", "north", "centre"),
    ("rst_n", "north", "centre"),
]
CENTRE_REACH = 100.0
PORT_REGISTER_REACH = 50.0
PORT_REGISTER_PREFIXES = ("cin_", "ein_", "ret_", "cmb_", "llr_", "mbist_")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, group, passed, text):
        print(f"{'pass' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.count += 1


def plain(name):
    return name.replace("\\", "")


def read_lef_cells(paths):
    """Size and pin directions of each LEF macro and site."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2):
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, site))
    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in section(text, "PINS"):
        words = item.split()
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "layers": layers,
            "net": net.group(1) if net else None,
        }
    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_settings(path):
    """The 'set NAME VALUE' lines and the signal layer range of a flow script."""
    settings = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"\s*set\s+(\w+)\s+([-\w.]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"\s*set_routing_layers\s+-signal\s+(\w+)-(\w+)", line)
            if match:
                settings["signal_layers"] = (match.group(1), match.group(2))
    return settings


def core_box(layout, cells):
    """The core as the rows span it, the top row included."""
    rows = layout["rows"]
    if not rows:
        return None
    height = cells[rows[0][3]]["size"][1]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def sram_slots(layout):
    slots = {}
    for name, component in layout["components"].items():
        if component["master"] != SRAM_MASTER:
            continue
        for slot, wrapper in SRAM_SLOTS.items():
            if re.search(rf"(^|\.){wrapper}\.", plain(name)):
                slots[slot] = name
    return slots


def check_utilisation(layout, cells, settings, failures):
    core = core_box(layout, cells)
    failures.check("utilisation", core is not None, "the floorplan has rows that give the core")
    if core is None:
        return
    width = core[2] - core[0]
    height = core[3] - core[1]
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in layout["components"].values())
    utilisation = 100.0 * area / (width * height)
    failures.check("utilisation", abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
                   f"{utilisation:.1f} % of the {width:.1f} x {height:.1f} um core at the floorplan, target {UTILISATION} +- {UTILISATION_TOLERANCE}")
    failures.check("utilisation", abs(float(settings.get("utilisation", "0")) * 100 - UTILISATION) < 1e-6,
                   f"the floorplan script sizes the core at {settings.get('utilisation')}")
    failures.check("outline", width >= LEAST_WIDTH - 0.5, f"core width {width:.1f} um, at least {LEAST_WIDTH}")
    if width > LEAST_WIDTH + 0.5:
        failures.check("outline", 1.9 <= width / height <= 2.1, f"core {width / height:.2f} times as wide as tall, about 2")
    else:
        failures.check("outline", width / height >= 1.9, f"core {width / height:.2f} times as wide as tall at the least width")


def check_srams(layout, cells, failures):
    core = core_box(layout, cells)
    if core is None:
        failures.check("srams", False, "the layout has no rows to give the core")
        return
    slots = sram_slots(layout)
    failures.check("srams", sorted(slots) == sorted(SRAM_SLOTS), f"SRAMs found in slots {sorted(slots)}")
    if sorted(slots) != sorted(SRAM_SLOTS):
        return
    boxes = {slot: component_box(layout["components"][name], cells) for slot, name in slots.items()}
    for slot, name in slots.items():
        component = layout["components"][name]
        failures.check("srams", component["orient"] == "FS", f"{slot} is mirrored MX (DEF FS) with its pins to the north: {component['orient']}")
        box = boxes[slot]
        failures.check("srams", box[0] - core[0] >= EDGE_KEEP - 0.01 and core[2] - box[2] >= EDGE_KEEP - 0.01,
                       f"{slot} stands {box[0] - core[0]:.1f} um from the west and {core[2] - box[2]:.1f} um from the east core edge, at least {EDGE_KEEP}")
    failures.check("srams", all(abs(boxes[s][1] - core[1]) < 0.01 for s in ("E0", "E1", "E2")), "tier 1 (E0, E1, E2) stands on the south core edge")
    failures.check("srams", boxes["E0"][0] < boxes["E1"][0] < boxes["E2"][0], "tier 1 runs E0, E1, E2 west to east")
    channel = boxes["P0"][1] - boxes["E0"][3]
    failures.check("srams", CHANNEL[0] <= channel <= CHANNEL[1], f"channel of {channel:.1f} um above tier 1, {CHANNEL[0]} to {CHANNEL[1]}")
    failures.check("srams", abs(boxes["P0"][0] - boxes["E0"][0]) < 0.01 and abs(boxes["P1"][0] - boxes["E2"][0]) < 0.01,
                   "tier 2 has P0 over E0 and P1 over E2")
    failures.check("srams", abs(boxes["P0"][1] - boxes["P1"][1]) < 0.01, "P0 and P1 stand in one tier")
    intruders = []
    for name, component in layout["components"].items():
        if component["master"] == SRAM_MASTER or component["x"] is None:
            continue
        box = component_box(component, cells)
        for slot, sram in boxes.items():
            if box[0] < sram[2] + HALO - 0.01 and sram[0] - HALO + 0.01 < box[2] and box[1] < sram[3] + HALO - 0.01 and sram[1] - HALO + 0.01 < box[3]:
                intruders.append(f"{plain(name)} at {slot}")
    failures.check("keep-outs", not intruders, f"no cell within {HALO} um of an SRAM{': ' + ', '.join(intruders[:5]) if intruders else ''}")


def check_pins(layout, failures):
    x0, y0, x1, y1 = layout["die"]
    half = (y0 + y1) / 2
    centre = (x0 + x1) / 2
    wrong = []
    checked = 0
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        bare = plain(name)
        rule = next((r for r in PIN_SIDES if bare == r[0] or (r[0].endswith("_") and bare.startswith(r[0]))), None)
        if rule is None:
            wrong.append(f"{bare} has no side")
            continue
        checked += 1
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        place = rule[2]
        if side != rule[1]:
            wrong.append(f"{bare} on the {side} edge, expected {rule[1]}")
        elif place == "lower" and pin["y"] > half:
            wrong.append(f"{bare} in the upper half of the {side} edge, expected the lower half")
        elif place == "upper" and pin["y"] < half:
            wrong.append(f"{bare} in the lower half of the {side} edge, expected the upper half")
        elif place == "centre" and abs(pin["x"] - centre) > CENTRE_REACH:
            wrong.append(f"{bare} {abs(pin['x'] - centre):.0f} um from the north centre, at most {CENTRE_REACH:.0f}")
        layers = [layer for layer in pin["layers"] if not layer_in_range(layer)]
        if layers:
            wrong.append(f"{bare} on {layers[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    failures.check("pins", checked > 0 and not wrong, f"{checked} signal pins on their interface's edge" + (": " + "; ".join(wrong[:8]) if wrong else ""))


def layer_in_range(layer):
    match = re.fullmatch(r"Metal(\d)", layer)
    return bool(match) and int(SIGNAL_LAYERS[0][-1]) <= int(match.group(1)) <= int(SIGNAL_LAYERS[1][-1])


def check_layers(settings, failures):
    layers = settings.get("signal_layers")
    failures.check("layers", layers == SIGNAL_LAYERS, f"signals routed on {layers[0] if layers else '?'} to {layers[1] if layers else '?'}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def check_chains(layout, cells, failures):
    components = layout["components"]
    pins_of = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            pins_of[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return layout["pins"].get(pin, {}).get("direction") == "INPUT"
        master = components[inst]["master"]
        return cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if is_output(inst, pin):
                return inst, pin
        return None

    def clock_of(inst):
        net = pins_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return plain(source[1])
            master = components[source[0]]["master"]
            follow = "CLK" if "CLK" in cells[master]["pins"] else "A"
            net = pins_of.get((source[0], follow))
        return None

    def next_scan_flop(net):
        """The scan flop or scan output that this net reaches through buffers and inverters, if just one."""
        found = set()
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if is_output(inst, pin):
                    continue
                if inst == "PIN":
                    if plain(pin).startswith("scan_out"):
                        found.add(("port", plain(pin)))
                elif pin == "SCD":
                    found.add(("flop", inst))
                elif re.match(r"sg13g2_(buf|inv)_", components[inst]["master"]):
                    output = pins_of.get((inst, "X")) or pins_of.get((inst, "Y"))
                    if output:
                        nets.append(output)
        return found.pop() if len(found) == 1 else None

    scan_flops = {name for name, c in components.items()
                  if c["master"].startswith("sg13g2_sdf") and not plain(name).startswith("spare_")}
    failures.check("chains", bool(scan_flops), f"{len(scan_flops)} scan flops in the layout")
    stitched = set()
    lengths = {}
    for chain in range(CORE_CHAINS + 1):
        start = layout["pins"].get(f"scan_in\\[{chain}\\]") or layout["pins"].get(f"scan_in[{chain}]")
        if start is None or start["net"] is None:
            failures.check("chains", False, f"chain {chain} has no scan_in[{chain}] net")
            continue
        net = start["net"]
        members = []
        end = None
        while True:
            step = next_scan_flop(net)
            if step is None or step[0] == "port":
                end = step[1] if step else None
                break
            if step[1] in members:
                break
            members.append(step[1])
            net = pins_of.get((step[1], "Q"))
            if net is None:
                break
        lengths[chain] = len(members)
        stitched.update(members)
        failures.check("chains", end == f"scan_out[{chain}]" and members, f"chain {chain} runs from scan_in[{chain}] through {len(members)} flops to {end}")
        clocks = {clock_of(member) for member in members}
        expected = "ring_clk" if chain == CORE_CHAINS else "clk"
        failures.check("chains", clocks == {expected}, f"chain {chain} holds only {expected} flops: {sorted(c or 'none' for c in clocks)}")
        if members:
            failures.check("chains", not FIRST_STAGE.search(plain(members[-1])), f"chain {chain} ends on {plain(members[-1])}, no synchronizer first stage")
    core_lengths = [lengths.get(chain, 0) for chain in range(CORE_CHAINS)]
    if max(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        failures.check("chains", spread <= CHAIN_BALANCE, f"chains 0 to {CORE_CHAINS - 1} hold {min(core_lengths)} to {max(core_lengths)} flops, {100 * spread:.1f} % apart, at most {100 * CHAIN_BALANCE:.0f}")
    loose = scan_flops - stitched
    failures.check("chains", not loose, f"every scan flop is in a chain{': ' + ', '.join(plain(n) for n in sorted(loose)[:5]) if loose else ''}")


def check_port_registers(layout, cells, failures):
    """Each west input reaches its registers, and each east output leaves its register, within reach."""
    components = layout["components"]
    pins_of = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            pins_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if layout["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return cells[components[inst]["master"]]["pins"].get(pin)

    def is_register(inst):
        return inst != "PIN" and re.match(r"sg13g2_s?df", components[inst]["master"])

    def is_repeater(inst):
        return inst != "PIN" and re.match(r"sg13g2_(buf|inv)_", components[inst]["master"])

    def centre(inst):
        box = component_box(components[inst], cells)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    far = []
    counted = 0
    for name, pin in layout["pins"].items():
        if not plain(name).startswith(PORT_REGISTER_PREFIXES) or pin["net"] is None:
            continue
        registers = set()
        nets = [pin["net"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, terminal in layout["nets"].get(net, []):
                if inst == "PIN":
                    continue
                wanted = "INPUT" if pin["direction"] == "INPUT" else "OUTPUT"
                if direction(inst, terminal) != wanted:
                    continue
                if is_register(inst):
                    registers.add(inst)
                elif is_repeater(inst):
                    follow = ("X", "Y") if wanted == "INPUT" else ("A",)
                    nets.extend(pins_of[(inst, other)] for other in follow if (inst, other) in pins_of)
        if not registers:
            far.append(f"{plain(name)} has no register behind buffers")
            continue
        counted += 1
        for register in registers:
            x, y = centre(register)
            distance = math.hypot(x - pin["x"], y - pin["y"])
            if distance > PORT_REGISTER_REACH:
                far.append(f"{plain(register)} {distance:.0f} um from {plain(name)}")
    failures.check("ports", counted > 0 and not far,
                   f"registers of {counted} west, east and memory test ports within {PORT_REGISTER_REACH:.0f} um of their pins" + (": " + "; ".join(far[:6]) + (f" and {len(far) - 6} more" if len(far) > 6 else "") if far else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--settings", default="flow/floorplan.tcl", help="the floorplan script whose settings are held")
    parser.add_argument("--only", help="comma-separated groups: utilisation, srams, pins, ports, layers, chains")
    arguments = parser.parse_args()
    groups = set(arguments.only.split(",")) if arguments.only else {"utilisation", "srams", "pins", "ports", "layers", "chains"}

    failures = Failures()
    cells = read_lef_cells(CELL_LEFS)
    print(f"check_floorplan: reading {arguments.placed}")
    placed = read_def(arguments.placed)
    settings = read_settings(arguments.settings) if {"utilisation", "layers"} & groups else {}
    if "utilisation" in groups:
        if not arguments.floorplan:
            failures.check("utilisation", False, "no floorplan DEF given")
        else:
            print(f"check_floorplan: reading {arguments.floorplan}")
            check_utilisation(read_def(arguments.floorplan), cells, settings, failures)
    if "srams" in groups:
        check_srams(placed, cells, failures)
    if "pins" in groups:
        check_pins(placed, failures)
    if "ports" in groups:
        check_port_registers(placed, cells, failures)
    if "layers" in groups:
        check_layers(settings, failures)
    if "chains" in groups:
        check_chains(placed, cells, failures)
    print(f"check_floorplan: {failures.count} failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
