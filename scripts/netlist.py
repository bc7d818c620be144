# Netlist and layout readers
import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.environ.get("FLOW_SRAM", "RM_IHPSG13_2P_512x32_c2_bm_bist")
LIBERTY_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", SRAM + "_typ_1p20V_25C.lib"),
]

# The layout is built on the platform's technology and cell views, which sign-off reads too
LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef"),
]
GDS_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", SRAM + ".gds"),
]
LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.map")


class CellType:
    """Pins and role of one library cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.memory = False
        self.clock_gate = False
        self.reset_pins = set()
        self.scan_enable_pins = set()
        self.scan_data_pins = set()

    def repeats(self):
        """Return 'buffer' or 'inverter' for a one-input cell that passes its input on, else None."""
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = next(iter(self.inputs))
        function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "").strip('"')
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"({source})'", f"{source}'", f"!({source})"):
            return "inverter"
        return None


def _groups(text, keyword):
    """Yield (name, body) of each Liberty group KEYWORD(name) { body } at any depth."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def _bits(name):
    """Expand NAME[7:0] into its bit names, or return [NAME]."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def read_liberty(paths=None):
    """Return {cell name: CellType} from the Liberty files."""
    cells = {}
    for path in paths or LIBERTY_FILES:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = text.replace("\\\n", " ")
        for cell_name, body in _groups(text, "cell"):
            cell = CellType(cell_name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cell.memory = bool(re.search(r"\bmemory\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", body):
                cell.reset_pins.update(re.findall(r"[A-Za-z_]\w*", expression))
            pins = []
            for bus_name, bus_body in _groups(body, "bus"):
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                width = [int(value) for value in re.findall(r"bit_(?:from|to)\s*:\s*(\d+)", bus_body)]
                for pin_name, pin_body in _groups(bus_body, "pin"):
                    pins.append((pin_name, pin_body, direction.group(1) if direction else None))
                if width and not list(_groups(bus_body, "pin")):
                    for index in range(min(width), max(width) + 1):
                        pins.append((f"{bus_name}[{index}]", bus_body, direction.group(1) if direction else None))
            for pin_name, pin_body in _groups(body, "pin"):
                if not any(pin_name == entry[0] for entry in pins):
                    pins.append((pin_name, pin_body, None))
            for pin_name, pin_body in _groups(body, "pin"):
                signal = re.search(r"signal_type\s*:\s*\"?(\w+)", pin_body)
                if signal and signal.group(1) == "test_scan_enable":
                    cell.scan_enable_pins.update(_bits(pin_name))
                if signal and signal.group(1) == "test_scan_in":
                    cell.scan_data_pins.update(_bits(pin_name))
            for pin_name, pin_body, bus_direction in pins:
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                direction = direction.group(1) if direction else bus_direction
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*\"?true", pin_body)
                if re.search(r"clock_gate_test_pin\s*:\s*\"?true", pin_body):
                    cell.scan_enable_pins.update(_bits(pin_name))
                for bit in _bits(pin_name):
                    if direction == "input":
                        cell.inputs.add(bit)
                    elif direction in ("output", "inout"):
                        cell.outputs.add(bit)
                    if clock:
                        cell.clock_pins.add(bit)
                    if function:
                        cell.functions[bit] = function.group(1)
            cells[cell_name] = cell
    return cells


class Netlist:
    """One flat module: ports, instances and the pins on each net."""

    def __init__(self):
        self.top = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        """Return the representative of NAME after assign statements."""
        while name in self.aliases:
            name = self.aliases[name]
        return name


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


def _tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """Read a flat gate-level netlist as written by the place-and-route tools."""
    tokens = list(_tokens(open(path).read()))
    netlist = Netlist()
    ranges = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        """Return the bit nets of one connection, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == "}":
                    return bits
        if token == ")":
            nonlocal position
            position -= 1
            return []
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1]
            return [f"const{value[0]}:{value[1:]}"] * width
        if position < len(tokens) and tokens[position] == "[":
            take()
            first = int(take())
            if tokens[position] == ":":
                take()
                last = int(take())
                take()
                step = -1 if first > last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            take()
            return [f"{token}[{first}]"]
        if token in ranges:
            first, last = ranges[token]
            step = -1 if first > last else 1
            return [f"{token}[{index}]" for index in range(first, last + step, step)]
        return [token]

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.top = take()
            while take() != ";":
                pass
        elif token in ("input", "output", "wire", "inout"):
            bus = None
            if tokens[position] == "[":
                take()
                first = int(take())
                take()
                last = int(take())
                take()
                bus = (first, last)
            while True:
                name = take()
                if bus:
                    ranges[name] = bus
                    step = -1 if bus[0] > bus[1] else 1
                    bits = [f"{name}[{index}]" for index in range(bus[0], bus[1] + step, step)]
                else:
                    bits = [name]
                if token == "input":
                    netlist.inputs += bits
                elif token == "output":
                    netlist.outputs += bits
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
        elif token == "endmodule":
            break
        else:
            cell_type = token
            name = take()
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take()
            netlist.instances[name] = (cell_type, pins)
    return netlist


class Connectivity:
    """Drivers and loads of every net, by the library's pin directions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        missing = set()
        for name, (cell_type, pins) in netlist.instances.items():
            cell = cells.get(cell_type)
            if cell is None:
                missing.add(cell_type)
                continue
            for pin, net in pins.items():
                net = netlist.net(net)
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
        fill = {cell_type for cell_type in missing if re.match(r"sg13g2_(fill|decap)_", cell_type)}
        if missing - fill:
            raise SystemExit(f"no Liberty cell for {sorted(missing - fill)[:5]}")
        for port in netlist.outputs:
            self.loads.setdefault(netlist.net(port), []).append(("", port))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def output_net(self, instance):
        cell_type, pins = self.netlist.instances[instance]
        for pin in self.cells[cell_type].outputs:
            if pin in pins:
                return self.netlist.net(pins[pin])
        return None

    def real_loads(self, net, seen=None):
        """Return the load pins of NET, followed through buffers and inverters, with each pin's depth."""
        seen = seen if seen is not None else set()
        found = []
        for instance, pin in self.loads.get(net, []):
            if not instance:
                found.append(("", pin, 0))
                continue
            cell = self.cell(instance)
            if not cell.outputs:
                continue
            if cell.repeats():
                if instance in seen:
                    continue
                seen.add(instance)
                found += [(inner, inner_pin, depth + 1)
                          for inner, inner_pin, depth in self.real_loads(self.output_net(instance), seen)]
            else:
                found.append((instance, pin, 0))
        return found


def read_lef_sizes(paths=None):
    """Return {macro or site: (width, height, class)} in microns."""
    sizes = {}
    for path in paths or LEF_FILES:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["CLASS"] and not sizes[name][2]:
                sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name][0] = float(words[1])
                sizes[name][1] = float(words[3])
    return {name: tuple(value) for name, value in sizes.items()}


class Def:
    """Die, rows, components and pins of a DEF, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.units for value in
               re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, float(x) / self.units, float(y) / self.units, int(count_x), int(count_y),
                              float(step_x) / self.units, float(step_y) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                              r"\s+(\S+)", entry, flags=re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[name.replace("\\", "")] = (master, float(x) / self.units, float(y) / self.units,
                                                           orientation)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.S | re.M)
        for entry in section.group(1).split(";\n") if section else []:
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                self.pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / self.units,
                                                              float(place.group(2)) / self.units)

    def core(self, sizes):
        """Return the bounding box of the rows."""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height, _ = sizes[site]
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def centre(self, name, sizes):
        """Return the centre of a placed component."""
        master, x, y, orientation = self.components[name]
        width, height, _ = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2
