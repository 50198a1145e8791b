#!/usr/bin/env python3
"""Outline, pin sides and pin order of a routed level, from its DEF, as reStructuredText."""

import argparse
import difflib
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/pin_table.py"
SIDES = ("north", "east", "south", "west")
TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")

# DEF orientation as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

# Options of a pin that carry one value, and of antenna data
PIN_VALUE_OPTIONS = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
PIN_ANTENNA_OPTIONS = {
    "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
    "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
    "ANTENNAPINMAXCUTCAR",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


class Tokens:
    """Tokens of one DEF statement with their line numbers."""

    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.position = 0

    def line(self):
        index = min(self.position, len(self.items) - 1)
        return self.items[index][1]

    def fail(self, message):
        raise DefError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][0]
        return None

    def take(self, what="a value"):
        if self.position >= len(self.items):
            self.fail(f"statement ends where {what} was expected")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, expected):
        token = self.take(f"'{expected}'")
        if token != expected:
            self.position -= 1
            self.fail(f"expected '{expected}', found '{token}'")

    def integer(self, what):
        token = self.take(what)
        try:
            return int(token)
        except ValueError:
            self.position -= 1
            self.fail(f"expected {what}, found '{token}'")

    def point(self, previous=None):
        self.expect("(")
        values = []
        for axis in range(2):
            token = self.peek()
            if token == "*" and previous is not None:
                self.take()
                values.append(previous[axis])
            else:
                values.append(self.integer("a coordinate"))
        self.expect(")")
        return tuple(values)


def statements(path, lines, first_line):
    """Split numbered lines into statements ending in ';'."""
    current = []
    for number, text in enumerate(lines, first_line):
        for token in TOKEN.findall(text):
            current.append((token, number))
            if token == ";":
                yield Tokens(path, current)
                current = []
    if current:
        raise DefError(f"{path}:{current[0][1]}: statement has no closing ';'")


def read_sections(path):
    """Header statements and the lines of the PINS section."""
    header = {}
    open_statement = None
    pins_lines = None
    pins_first = 0
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            words = text.split()
            if pins_lines is not None:
                if words[:2] == ["END", "PINS"]:
                    return header, pins_lines, pins_first
                pins_lines.append(text)
            elif open_statement:
                header[open_statement][1].append(text)
            elif words and words[0] == "PINS":
                pins_lines = [text]
                pins_first = number
            elif words and words[0] in ("DESIGN", "UNITS", "DIEAREA") and words[0] not in header:
                header[words[0]] = (number, [text])
                open_statement = words[0]
            elif words and (words[0] in ("SPECIALNETS", "NETS") or words[:2] == ["END", "DESIGN"]):
                break
            if open_statement and ";" in text:
                open_statement = None
    if pins_lines is not None:
        raise DefError(f"{path}: PINS section has no END PINS")
    raise DefError(f"{path}: no PINS section before the nets")


def parse_header(path, header):
    if "DIEAREA" not in header:
        raise DefError(f"{path}: no DIEAREA in the header, so the outline is unknown")
    if "UNITS" not in header:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS in the header")

    number, lines = header["UNITS"]
    tokens = next(statements(path, lines, number))
    for word in ("UNITS", "DISTANCE", "MICRONS"):
        tokens.expect(word)
    units = tokens.integer("database units per micron")
    tokens.expect(";")

    number, lines = header["DIEAREA"]
    tokens = next(statements(path, lines, number))
    tokens.expect("DIEAREA")
    points = []
    while tokens.peek() == "(":
        points.append(tokens.point())
    tokens.expect(";")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangle = len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2
                                     and len(set(points)) == 4)
    if not rectangle or len(xs) != 2 or len(ys) != 2:
        raise DefError(f"{path}:{number}: DIEAREA is not a rectangle, so the sides are not defined")
    die = (xs[0], ys[0], xs[1], ys[1])

    design = None
    if "DESIGN" in header:
        number, lines = header["DESIGN"]
        tokens = next(statements(path, lines, number))
        tokens.expect("DESIGN")
        design = tokens.take("the design name")
    return design, units, die


def parse_port_shape(tokens, keyword):
    layer = tokens.take("a layer name")
    if tokens.peek() == "MASK":
        tokens.take()
        tokens.integer("a mask number")
    if tokens.peek() in ("SPACING", "DESIGNRULEWIDTH"):
        tokens.take()
        tokens.integer("a distance")
    first = tokens.point()
    points = [first]
    while tokens.peek() == "(":
        points.append(tokens.point(points[-1]))
    if keyword == "LAYER" and len(points) != 2:
        tokens.fail(f"LAYER {layer} needs two corner points, found {len(points)}")
    if keyword == "POLYGON" and len(points) < 3:
        tokens.fail(f"POLYGON {layer} needs three points or more, found {len(points)}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return layer, (min(xs), min(ys), max(xs), max(ys))


def parse_pin(tokens):
    """One '- name + NET ... ;' statement."""
    tokens.expect("-")
    name = tokens.take("the pin name")
    line = tokens.line()
    ports = []
    port = None
    while True:
        token = tokens.take("'+' or ';'")
        if token == ";":
            break
        if token != "+":
            tokens.position -= 1
            if token == "-":
                tokens.fail(f"pin {name} has no ';' before the next pin")
            tokens.fail(f"pin {name}: cannot parse '{token}'")
        option = tokens.take("a pin option")
        if option in PIN_VALUE_OPTIONS:
            tokens.take(f"the value of {option}")
        elif option == "SPECIAL":
            pass
        elif option in PIN_ANTENNA_OPTIONS:
            tokens.take(f"the value of {option}")
            if tokens.peek() == "LAYER":
                tokens.take()
                tokens.take("a layer name")
        elif option == "ANTENNAMODEL":
            tokens.take("an oxide model")
        elif option == "PORT":
            port = {"shapes": [], "placement": None}
            ports.append(port)
        elif option in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                ports.append(port)
            if option == "VIA":
                via = tokens.take("a via name")
                if tokens.peek() == "MASK":
                    tokens.take()
                    tokens.take("a via mask")
                x, y = tokens.point()
                port["shapes"].append((via, (x, y, x, y)))
            else:
                port["shapes"].append(parse_port_shape(tokens, option))
        elif option in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                ports.append(port)
            point = tokens.point()
            orient = tokens.take("an orientation")
            if orient not in ORIENT:
                tokens.position -= 1
                tokens.fail(f"pin {name}: unknown orientation '{orient}'")
            port["placement"] = (point, orient)
        else:
            tokens.position -= 1
            tokens.fail(f"pin {name}: cannot parse option '{option}'")
    if not ports:
        raise DefError(f"{tokens.path}:{line}: pin {name} has no shape and no placement")
    for port in ports:
        if port["placement"] is None:
            raise DefError(f"{tokens.path}:{line}: pin {name} has no placement (PLACED, FIXED or COVER)")
        if not port["shapes"]:
            raise DefError(f"{tokens.path}:{line}: pin {name} is placed but has no shape")
    return name, line, ports


def parse_pins(path, lines, first_line):
    items = statements(path, lines, first_line)
    head = next(items)
    head.expect("PINS")
    declared = head.integer("the pin count")
    head.expect(";")
    pins = []
    for tokens in items:
        if tokens.peek() != "-":
            tokens.fail(f"cannot parse '{tokens.peek()}' in the PINS section")
        pins.append(parse_pin(tokens))
    if len(pins) != declared:
        raise DefError(f"{path}:{first_line}: PINS declares {declared} pins, the section holds {len(pins)}")
    return pins


def place_pin(path, die, name, line, ports):
    # A pin with several ports is placed by its first
    (origin_x, origin_y), orient = ports[0]["placement"]
    layer, (x1, y1, x2, y2) = ports[0]["shapes"][0]
    corners = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    low_x = origin_x + min(x for x, _ in corners)
    high_x = origin_x + max(x for x, _ in corners)
    low_y = origin_y + min(y for _, y in corners)
    high_y = origin_y + max(y for _, y in corners)
    touching = [side for side, touches in (
        ("north", high_y >= die[3]),
        ("east", high_x >= die[2]),
        ("south", low_y <= die[1]),
        ("west", low_x <= die[0]),
    ) if touches]
    if len(touching) != 1:
        where = "no die side" if not touching else "the " + " and ".join(touching) + " sides"
        raise DefError(f"{path}:{line}: pin {name} at ({origin_x}, {origin_y}) touches {where}")
    side = touching[0]
    along2 = low_x + high_x if side in ("north", "south") else low_y + high_y
    return side, {"name": name, "layer": layer, "along2": along2}


def bus_bit(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def group_runs(pins):
    """Adjacent bits of one bus on one layer, stepping by one."""
    runs = []
    for pin in pins:
        bus, bit = bus_bit(pin["name"])
        run = runs[-1] if runs else None
        if (run and bus is not None and run["bus"] == bus and run["layer"] == pin["layer"]
                and bit - run["last_bit"] in ((1, -1) if run["step"] is None else (run["step"],))):
            run["step"] = bit - run["last_bit"]
            run["last_bit"] = bit
            run["pins"].append(pin)
        else:
            runs.append({"bus": bus, "first_bit": bit, "last_bit": bit, "step": None,
                         "layer": pin["layer"], "pins": [pin]})
    return runs


def microns(doubled, units):
    """A doubled database coordinate in um, with at least three decimals."""
    value = Decimal(doubled) / Decimal(2 * units)
    if value == value.quantize(Decimal("0.001")):
        return f"{value:.3f}"
    return str(value.normalize())


def run_rows(runs, units):
    rows = []
    for run in runs:
        pins = run["pins"]
        if run["bus"] is None:
            label = pins[0]["name"]
        elif len(pins) == 1:
            label = f"{run['bus']}[{run['first_bit']}]"
        else:
            label = f"{run['bus']}[{run['first_bit']}:{run['last_bit']}]"
        steps = sorted({b["along2"] - a["along2"] for a, b in zip(pins, pins[1:])})
        if not steps:
            pitch = ""
        elif len(steps) == 1:
            pitch = microns(steps[0], units)
        else:
            pitch = f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
        rows.append((f"``{label}``", str(len(pins)), microns(pins[0]["along2"], units),
                     microns(pins[-1]["along2"], units), run["layer"], pitch))
    return rows


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}".rstrip())
    lines.append("")
    return lines


def render(source, design, units, die, by_side):
    name = design or "the design"
    width = microns(2 * (die[2] - die[0]), units)
    height = microns(2 * (die[3] - die[1]), units)
    total = sum(len(pins) for pins in by_side.values())
    lines = [
        f".. Generated by {SCRIPT} from {source}.",
        "   Do not edit this file by hand. Run make pin-table to regenerate it.",
        "",
        f"This table is generated by ``{SCRIPT}`` from ``{source}`` and must not be edited by hand.",
        "",
        f"The die of ``{name}`` is {width} by {height} um, with its corners at ({microns(2 * die[0], units)}, "
        f"{microns(2 * die[1], units)}) and ({microns(2 * die[2], units)}, {microns(2 * die[3], units)}) um.",
        "",
    ]

    # Pins per side
    rows = [(side.capitalize(), str(len(by_side[side]))) for side in SIDES] + [("All", str(total))]
    lines += list_table(f"Pins of ``{name}`` per side", (30, 20), ("Side", "Pins"), rows)

    # Pin order on each side
    for side in SIDES:
        pins = by_side[side]
        if not pins:
            lines += [f"The {side} side has no pins.", ""]
            continue
        if side in ("north", "south"):
            title, axis = f"{side.capitalize()} side, west to east", "x"
        else:
            title, axis = f"{side.capitalize()} side, south to north", "y"
        header = ("Pin or bus run", "Pins", f"First {axis} (um)", f"Last {axis} (um)", "Layer", "Pitch (um)")
        lines += list_table(title, (34, 10, 14, 14, 10, 18), header, run_rows(group_runs(pins), units))
    return "\n".join(lines).rstrip("\n") + "\n"


def build_table(def_path, source):
    header, pins_lines, pins_first = read_sections(def_path)
    design, units, die = parse_header(def_path, header)
    by_side = {side: [] for side in SIDES}
    for name, line, ports in parse_pins(def_path, pins_lines, pins_first):
        side, pin = place_pin(def_path, die, name, line, ports)
        by_side[side].append(pin)
    for pins in by_side.values():
        pins.sort(key=lambda pin: pin["along2"])
    return render(source, design, units, die, by_side)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed DEF of the level")
    parser.add_argument("--output", type=Path, default=ROOT / "doc/generated/cre_top_pins.rst",
                        help="reStructuredText include to write (default: %(default)s)")
    parser.add_argument("--source", help="input path recorded in the table, relative to the repository "
                                         "(default: the DEF's own path, which must then lie inside it)")
    parser.add_argument("--check", action="store_true",
                        help="write nothing and fail if the output differs from what the DEF gives")
    args = parser.parse_args()

    source = args.source
    if source is None:
        # A build folder may be a link into the repository
        for candidate in (args.def_file.absolute(), args.def_file.resolve()):
            if candidate.is_relative_to(ROOT):
                source = candidate.relative_to(ROOT).as_posix()
                break
        else:
            sys.exit(f"pin_table: {args.def_file} lies outside the repository, so give --source")

    try:
        text = build_table(args.def_file, source)
    except (OSError, DefError) as error:
        sys.exit(f"pin_table: {error}")

    if args.check:
        try:
            committed = args.output.read_text()
        except OSError as error:
            sys.exit(f"pin_table: cannot read {args.output}: {error}")
        if committed != text:
            diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                        str(args.output), f"from {args.def_file}", lineterm="", n=1)
            sys.stderr.write("\n".join(list(diff)[:40]) + "\n")
            sys.exit(f"pin_table: {args.output} is stale, run make pin-table and commit it")
        print(f"pin_table: {args.output} matches {args.def_file}")
        return

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"pin_table: wrote {args.output}")


if __name__ == "__main__":
    main()
