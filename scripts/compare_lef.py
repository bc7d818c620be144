#!/usr/bin/env python3
"""Compare two LEF abstracts of the block

Antenna figures (every ANTENNA statement) and the obstructions (OBS) are not compared, because they
follow the routing inside the block, which may change between builds while the abstract stays a drop-in.
Any other statement that the parser does not know is a parse error, so that nothing in either file goes
unread.

Exit status: 0 when the abstracts match, 1 on a difference, 2 when a file cannot be read or parsed.
"""

import collections
import decimal
import sys


class ParseError(Exception):
    pass


def tokenize(path):
    """Return the file's tokens, each with its line number, without comments."""
    tokens = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.anchor = 1

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0]

    def line(self):
        if self.position >= len(self.tokens):
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position][1]

    def fail(self, message):
        """Stop on the line of the statement or word last taken."""
        raise ParseError("%s:%d: %s" % (self.path, self.anchor, message))

    def take(self, expected=None):
        self.anchor = self.line()
        word = self.peek()
        if word is None:
            self.fail("unexpected end of file")
        if expected is not None and word != expected:
            self.fail("expected %s, found %s" % (expected, word))
        self.position += 1
        return word

    def statement(self):
        """Take the words up to the next semicolon and the semicolon itself."""
        self.anchor = self.line()
        words = []
        while True:
            word = self.peek()
            if word is None:
                self.fail("statement without its semicolon")
            self.position += 1
            if word == ";":
                return words
            words.append(word)


def number(reader, text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        value = None
    if value is None or not value.is_finite():
        reader.fail("not a number: %s" % text)
    return value


def grid(reader, text, units):
    """Round a coordinate in microns to the database unit."""
    return int((number(reader, text) * units).to_integral_value(decimal.ROUND_HALF_UP))


def parse_shape(reader, kind, words, units):
    """Return a RECT or POLYGON as a hashable tuple, rounded to the database unit."""
    mask = ""
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            reader.fail("%s MASK without its number" % kind)
        mask = words[1]
        words = words[2:]
    values = [grid(reader, word, units) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            reader.fail("RECT with %d coordinates" % len(values))
        x1, y1, x2, y2 = values
        return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(values) < 6 or len(values) % 2:
        reader.fail("POLYGON with %d coordinates" % len(values))
    points = [(values[i], values[i + 1]) for i in range(0, len(values), 2)]

    # start at the lowest point, in either direction, so that equal outlines compare equal
    candidates = []
    for order in (points, points[::-1]):
        start = order.index(min(order))
        candidates.append(tuple(order[start:] + order[:start]))
    return ("POLYGON", mask, min(candidates))


def parse_port(reader, units):
    port = {"class": None, "shapes": collections.Counter()}
    layer = None
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.take()
            return port
        words = reader.statement()
        if not words:
            reader.fail("empty statement in a PORT")
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail("%s before any LAYER in a PORT" % words[0])
            port["shapes"][(layer,) + parse_shape(reader, words[0], words[1:], units)] += 1
        elif words[0] == "CLASS" and len(words) == 2 and port["class"] is None:
            port["class"] = words[1]
        else:
            reader.fail("not understood in a PORT: %s ;" % " ".join(words))


def take_end(reader, kind, name):
    """Take the END that closes a PIN or MACRO block, which must name the block."""
    reader.take()
    end = reader.take()
    if end != name:
        reader.fail("%s %s closed by END %s" % (kind, name, end))


def parse_pin(reader, name, units):
    pin = {"direction": None, "use": None, "shape": None, "ports": []}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            take_end(reader, "PIN", name)
            return pin
        if keyword == "PORT":
            reader.take()
            pin["ports"].append(parse_port(reader, units))
            continue
        words = reader.statement()
        if not words:
            reader.fail("empty statement in PIN %s" % name)
        if words[0].startswith("ANTENNA"):
            continue
        if words[0] in ("DIRECTION", "USE", "SHAPE") and pin[words[0].lower()] is not None:
            reader.fail("%s given twice in PIN %s" % (words[0], name))
        if words[0] == "DIRECTION" and len(words) in (2, 3):
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif words[0] == "SHAPE" and len(words) == 2:
            pin["shape"] = words[1]
        else:
            reader.fail("not understood in PIN %s: %s ;" % (name, " ".join(words)))


def skip_obstructions(reader):
    """Take the OBS block up to its END without reading it."""
    while True:
        word = reader.take()
        if word == "END":
            return


def parse_macro(reader, name, units):
    macro = {"name": name, "class": None, "foreign": None, "origin": None, "size": None, "symmetry": None,
             "site": None, "pins": {}, "units": units}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            take_end(reader, "MACRO", name)
            return macro
        if keyword == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                reader.fail("PIN %s given twice" % pin_name)
            macro["pins"][pin_name] = parse_pin(reader, pin_name, units)
            continue
        if keyword == "OBS":
            reader.take()
            skip_obstructions(reader)
            continue
        words = reader.statement()
        if not words:
            reader.fail("empty statement in MACRO %s" % name)
        keyword = words[0]
        if keyword in ("CLASS", "SYMMETRY", "SITE") and len(words) >= 2 and macro[keyword.lower()] is None:
            macro[keyword.lower()] = " ".join(words[1:])
        elif keyword == "FOREIGN" and len(words) in (2, 4, 5) and macro["foreign"] is None:
            point = tuple(grid(reader, word, units) for word in words[2:4])
            macro["foreign"] = (words[1], point, " ".join(words[4:]))
        elif keyword == "ORIGIN" and len(words) == 3 and macro["origin"] is None:
            macro["origin"] = tuple(grid(reader, word, units) for word in words[1:])
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY" and macro["size"] is None:
            macro["size"] = (grid(reader, words[1], units), grid(reader, words[3], units))
        else:
            reader.fail("not understood in MACRO %s: %s ;" % (name, " ".join(words)))


def parse_lef(path):
    reader = Reader(path)
    units = None
    header = {}
    macros = []
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.anchor = reader.line()
            reader.fail("no END LIBRARY")
        if keyword == "END":
            reader.take()
            reader.take("LIBRARY")
            break
        if keyword == "UNITS":
            reader.take()
            while reader.peek() != "END":
                words = reader.statement()
                if len(words) == 3 and words[:2] == ["DATABASE", "MICRONS"] and units is None:
                    units = number(reader, words[2])
                else:
                    reader.fail("not understood in UNITS: %s ;" % " ".join(words))
            reader.take("END")
            reader.take("UNITS")
            continue
        if keyword == "MACRO":
            reader.take()
            name = reader.take()
            if units is None:
                reader.fail("MACRO %s before UNITS DATABASE MICRONS" % name)
            macros.append(parse_macro(reader, name, units))
            continue
        words = reader.statement()
        if len(words) == 2 and words[0] in ("BUSBITCHARS", "DIVIDERCHAR") and words[0] not in header:
            header[words[0]] = words[1]
            continue
        if len(words) == 2 and words[0] in ("VERSION", "NAMESCASESENSITIVE"):
            continue
        reader.fail("not understood outside a macro: %s ;" % " ".join(words))
    if reader.peek() is not None:
        reader.anchor = reader.line()
        reader.fail("text after END LIBRARY")
    if len(macros) != 1:
        raise ParseError("%s: %d macros, the comparison takes exactly one" % (path, len(macros)))
    macro = macros[0]
    macro["busbitchars"] = header.get("BUSBITCHARS")
    macro["dividerchar"] = header.get("DIVIDERCHAR")
    if macro["size"] is None:
        raise ParseError("%s: MACRO %s without SIZE" % (path, macro["name"]))
    return macro


def microns(value, units):
    return format((decimal.Decimal(value) / units).normalize(), "f")


def describe(shape, units):
    layer, kind, mask, points = shape
    if kind == "RECT":
        text = "RECT %s" % " ".join(microns(value, units) for value in points)
    else:
        text = "POLYGON %s" % " ".join("%s %s" % (microns(x, units), microns(y, units)) for x, y in points)
    if mask:
        text += " MASK %s" % mask
    return "%s %s" % (layer, text)


def all_shapes(pin):
    shapes = collections.Counter()
    for port in pin["ports"]:
        shapes.update(port["shapes"])
    return shapes


def port_signature(port):
    return (port["class"], tuple(sorted(port["shapes"].elements())))


def compare(reference, candidate):
    findings = []
    units = reference["units"]
    if candidate["units"] != units:
        findings.append("UNITS DATABASE MICRONS differs: %s in the reference, %s in the candidate, nothing else compared"
                        % (units, candidate["units"]))
        return findings
    for field, label in (("name", "macro name"), ("class", "macro CLASS"), ("foreign", "FOREIGN"),
                         ("origin", "ORIGIN"), ("size", "SIZE"), ("symmetry", "SYMMETRY"), ("site", "SITE"),
                         ("busbitchars", "BUSBITCHARS"), ("dividerchar", "DIVIDERCHAR")):
        if reference[field] != candidate[field]:
            findings.append("%s differs: %s in the reference, %s in the candidate"
                            % (label, format_field(reference[field], units), format_field(candidate[field], units)))

    # pin names
    names = set(reference["pins"])
    other = set(candidate["pins"])
    for name in sorted(names - other):
        findings.append("pin %s missing from the candidate" % name)
    for name in sorted(other - names):
        findings.append("pin %s not in the reference" % name)

    # each pin in both
    for name in sorted(names & other):
        left = reference["pins"][name]
        right = candidate["pins"][name]
        for field in ("direction", "use", "shape"):
            if left[field] != right[field]:
                findings.append("pin %s: %s %s in the reference, %s in the candidate"
                                % (name, field.upper(), left[field] or "not given", right[field] or "not given"))
        left_shapes = all_shapes(left)
        right_shapes = all_shapes(right)
        for shape in sorted((left_shapes - right_shapes).elements()):
            findings.append("pin %s: %s in the reference only" % (name, describe(shape, units)))
        for shape in sorted((right_shapes - left_shapes).elements()):
            findings.append("pin %s: %s in the candidate only" % (name, describe(shape, units)))
        left_ports = collections.Counter(port_signature(port) for port in left["ports"])
        right_ports = collections.Counter(port_signature(port) for port in right["ports"])
        if left_shapes == right_shapes and left_ports != right_ports:
            findings.append("pin %s: same shapes, grouped into ports differently (%d ports in the reference, "
                            "%d in the candidate) or with another port CLASS"
                            % (name, len(left["ports"]), len(right["ports"])))
    return findings


def format_field(value, units):
    """Write a macro field as the LEF gives it, coordinates in microns."""
    if value is None:
        return "not given"
    if not isinstance(value, tuple):
        return str(value)
    parts = []
    for part in value:
        if isinstance(part, int):
            parts.append(microns(part, units))
        elif isinstance(part, tuple):
            parts.extend(microns(coordinate, units) for coordinate in part)
        elif part:
            parts.append(part)
    return " ".join(parts)


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: compare_lef.py REFERENCE.lef CANDIDATE.lef")
        sys.exit(2)
    reference_path, candidate_path = sys.argv[1:]

    # read both abstracts
    macros = []
    for path in (reference_path, candidate_path):
        try:
            macro = parse_lef(path)
        except ParseError as error:
            print("FAIL %s" % error)
            print("compare_lef: FAIL, %s could not be parsed, nothing compared" % path)
            sys.exit(2)
        except (OSError, ValueError) as error:
            print("FAIL cannot read %s: %s" % (path, error))
            print("compare_lef: FAIL, %s could not be read, nothing compared" % path)
            sys.exit(2)
        shapes = sum(sum(all_shapes(pin).values()) for pin in macro["pins"].values())
        print("compare_lef: read %s, macro %s, %d pins, %d pin shapes" % (path, macro["name"], len(macro["pins"]), shapes))
        macros.append(macro)
    reference, candidate = macros

    # compare
    findings = compare(reference, candidate)
    for finding in findings:
        print("FAIL %s" % finding)
    if findings:
        print("compare_lef: FAIL, %d difference%s of %s from %s"
              % (len(findings), "" if len(findings) == 1 else "s", candidate_path, reference_path))
        sys.exit(1)
    width, height = reference["size"]
    units = reference["units"]
    print("compare_lef: PASS, %d pins, outline %s x %s um, same as %s"
          % (len(reference["pins"]), microns(width, units), microns(height, units), reference_path))


if __name__ == "__main__":
    main()
