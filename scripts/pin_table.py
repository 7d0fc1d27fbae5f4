#!/usr/bin/env python3
"""Signal pin table of a LEF abstract"""

import argparse
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "south", "east")
COLUMNS = ("pin", "edge", "index", "layer", "x0", "y0", "x1", "y1")
ABSTRACT = "views/tmu.lef"
SUPPLY_USES = ("POWER", "GROUND")
PIN_USES = ("SIGNAL", "ANALOG", "CLOCK", "RESET", "SCAN", "TIEOFF") + SUPPLY_USES

# statements read and passed over, by block
TOP_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
UNIT_STATEMENTS = ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY")
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY")
PIN_STATEMENTS = ("DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY")


class ReadError(Exception):
    pass


def microns(token, units, where):
    """Return a LEF distance in database units, or fail on anything else."""
    try:
        value = Decimal(token) * units
    except InvalidOperation:
        raise ReadError(f"{where}: {token!r} is not a number")
    if not value.is_finite() or value != value.to_integral_value():
        raise ReadError(f"{where}: {token} is off the grid of {units} database units per micron")
    return int(value)


def format_microns(value, units):
    return f"{Decimal(value) / units:f}"


class Lef:
    """The units, outline and pins of one macro, read statement by statement.

    Every line must be a statement the reader knows, so that a LEF written in a
    form it does not expect fails instead of losing pins.
    """

    def __init__(self, path, macro):
        self.path = path
        self.macro = macro
        self.source = "the standard input" if path == "-" else path
        self.units = None
        self.size = None
        self.pins = {}
        self.found = False
        self.block = "top"
        self.current = None
        self.pin = None
        self.layer = None
        self.where = self.source
        self.line = ""

    def read(self):
        text = sys.stdin.read() if self.path == "-" else open(self.path, encoding="utf-8").read()
        for number, line in enumerate(text.splitlines(), 1):
            tokens = line.replace(";", " ; ").split()
            comment = next((index for index, token in enumerate(tokens) if token.startswith("#")), None)
            if comment is not None:
                tokens = tokens[:comment]
            if tokens:
                self.where = f"{self.source} line {number}"
                self.line = line.strip()
                getattr(self, f"take_{self.block}")(tokens[0], tokens)
        if self.block == "top":
            raise ReadError(f"{self.source} has no END LIBRARY")
        if self.block != "done":
            raise ReadError(f"{self.source} ends inside a {self.block} block")
        if not self.found:
            raise ReadError(f"{self.source} has no macro {self.macro}")
        if self.size is None:
            raise ReadError(f"macro {self.macro} has no SIZE")
        if not self.signal_pins():
            raise ReadError(f"macro {self.macro} has no signal pins")
        return self

    def fail(self):
        raise ReadError(f"{self.where}: cannot read {self.line!r}")

    def statement(self, tokens, length=None):
        """Return the words of a statement ended by a semicolon, checking their count."""
        if tokens[-1] != ";" or ";" in tokens[:-1] or (length is not None and len(tokens) - 1 != length):
            self.fail()
        return tokens[:-1]

    # Blocks of the file
    def take_top(self, keyword, tokens):
        if keyword in TOP_STATEMENTS:
            self.statement(tokens)
        elif tokens == ["UNITS"]:
            self.block = "units"
        elif keyword == "MACRO" and len(tokens) == 2:
            if tokens[1] == self.macro:
                if self.found:
                    raise ReadError(f"{self.where}: macro {self.macro} is defined twice")
                self.found = True
            self.current = tokens[1]
            self.block = "macro"
        elif tokens == ["END", "LIBRARY"]:
            self.block = "done"
        else:
            self.fail()

    def take_done(self, keyword, tokens):
        raise ReadError(f"{self.where}: {self.line!r} follows END LIBRARY")

    def take_units(self, keyword, tokens):
        if keyword == "DATABASE":
            words = self.statement(tokens, 3)
            if words[1] != "MICRONS" or not words[2].isdigit() or int(words[2]) == 0:
                self.fail()
            self.units = int(words[2])
        elif keyword in UNIT_STATEMENTS:
            self.statement(tokens, 3)
        elif tokens == ["END", "UNITS"]:
            self.block = "top"
        else:
            self.fail()

    def take_macro(self, keyword, tokens):
        wanted = self.current == self.macro
        if keyword in MACRO_STATEMENTS:
            self.statement(tokens)
        elif keyword == "ORIGIN":
            words = self.statement(tokens, 3)
            if wanted and any(self.distance(word) != 0 for word in words[1:]):
                raise ReadError(f"{self.where}: the origin of {self.macro} is not 0 0")
        elif keyword == "SIZE":
            words = self.statement(tokens, 4)
            if words[2] != "BY":
                self.fail()
            if wanted:
                self.size = (self.distance(words[1]), self.distance(words[3]))
                if min(self.size) <= 0:
                    self.fail()
        elif keyword == "PIN" and len(tokens) == 2:
            self.pin = {"name": tokens[1], "use": "SIGNAL", "shapes": []}
            self.block = "pin"
        elif tokens == ["OBS"]:
            self.block = "obs"
        elif tokens == ["END", self.current]:
            self.block = "top"
        else:
            self.fail()

    def take_pin(self, keyword, tokens):
        if keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            self.statement(tokens)
        elif keyword == "USE":
            use = self.statement(tokens, 2)[1]
            if use not in PIN_USES:
                self.fail()
            self.pin["use"] = use
        elif tokens == ["PORT"]:
            self.layer = None
            self.block = "port"
        elif tokens == ["END", self.pin["name"]]:
            self.finish_pin()
            self.block = "macro"
        else:
            self.fail()

    def take_port(self, keyword, tokens):
        if tokens == ["END"]:
            self.block = "pin"
        elif keyword == "CLASS":
            self.statement(tokens, 2)
        else:
            self.take_shape(keyword, tokens, self.pin["shapes"])

    def take_obs(self, keyword, tokens):
        if tokens == ["END"]:
            self.layer = None
            self.block = "macro"
        else:
            self.take_shape(keyword, tokens, [])

    # Shapes of ports and obstructions
    def take_shape(self, keyword, tokens, shapes):
        words = self.statement(tokens)
        if keyword == "LAYER" and len(words) == 2:
            self.layer = words[1]
            return
        if keyword not in ("RECT", "POLYGON", "VIA") or (self.layer is None and keyword != "VIA"):
            self.fail()
        numbers = words[1:]
        if numbers[:1] == ["MASK"]:
            numbers = numbers[2:]
        if keyword == "VIA":
            shapes.append(("VIA", self.layer, None))
            return
        corners = tuple(self.distance(number) for number in numbers)
        if (keyword == "RECT" and len(corners) != 4
                or keyword == "POLYGON" and (len(corners) < 6 or len(corners) % 2)):
            self.fail()
        shapes.append((keyword, self.layer, corners))

    def distance(self, token):
        if self.units is None:
            raise ReadError(f"{self.where}: a distance comes before the database units")
        return microns(token, self.units, self.where)

    def finish_pin(self):
        name = self.pin["name"]
        if self.current != self.macro:
            return
        if name in self.pins:
            raise ReadError(f"{self.where}: pin {name} is defined twice")
        shapes = self.pin["shapes"]
        if self.pin["use"] not in SUPPLY_USES and [shape[0] for shape in shapes] != ["RECT"]:
            kinds = " ".join(shape[0] for shape in shapes) or "no shape"
            raise ReadError(f"{self.where}: signal pin {name} has {kinds}, where the table takes one RECT")
        self.pins[name] = dict(self.pin)

    def signal_pins(self):
        """Return (name, layer, rectangle) of every signal pin, in the order of the file."""
        return [(pin["name"], pin["shapes"][0][1], pin["shapes"][0][2])
                for pin in self.pins.values() if pin["use"] not in SUPPLY_USES]


def edge_of(name, rectangle, size):
    """Return the one edge that a pin rectangle touches, and its centre along that edge."""
    x0, y0, x1, y1 = rectangle
    width, height = size
    if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
        raise ReadError(f"pin {name} is not a rectangle inside the outline")
    touched = [edge for edge, touches in (("west", x0 == 0), ("north", y1 == height),
                                          ("south", y0 == 0), ("east", x1 == width)) if touches]
    if not touched:
        raise ReadError(f"pin {name} touches no edge of the outline")
    if len(touched) > 1:
        raise ReadError(f"pin {name} touches the {' and '.join(touched)} edges of the outline, not one")
    centre = (x0 + x1) if touched[0] in ("north", "south") else (y0 + y1)
    return touched[0], Decimal(centre) / 2


def place_pins(lef):
    """Return one row for each signal pin, with its edge, index and centre.

    Each edge counts its pins by rising coordinate: west and east from south to
    north, north and south from west to east.
    """
    rows = {}
    by_edge = {edge: [] for edge in EDGES}
    for name, layer, rectangle in lef.signal_pins():
        edge, centre = edge_of(name, rectangle, lef.size)
        by_edge[edge].append((centre, name))
        rows[name] = {"pin": name, "edge": edge, "layer": layer, "rectangle": rectangle, "centre": centre}
    for edge, placed in by_edge.items():
        placed.sort()
        for (centre, name), (next_centre, next_name) in zip(placed, placed[1:]):
            if centre == next_centre:
                raise ReadError(f"pins {name} and {next_name} share the centre "
                                f"{centre / lef.units:f} um on the {edge} edge, so their order is undefined")
        for index, (_, name) in enumerate(placed):
            rows[name]["index"] = index
    return rows


def edge_order(rows, edge):
    return sorted((row for row in rows.values() if row["edge"] == edge), key=lambda row: row["index"])


def edge_counts(rows):
    return ", ".join(f"{sum(row['edge'] == edge for row in rows.values())} {edge}" for edge in EDGES)


def write_table(path, rows, lef, release, commit):
    if release:
        origin = f"release {release}'s abstract ({ABSTRACT} at release {release}, commit {commit})"
    else:
        origin = lef.source
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(f"# Generated by scripts/pin_table.py from {origin}\n")
        if release:
            stream.write(f"# Regenerate with: git show {commit}:{ABSTRACT} | scripts/pin_table.py "
                         f"--release {release} --commit {commit} - {path}\n")
        stream.write("# Index counts each edge by rising coordinate, west and east from south to north, "
                     "north and south from west to east. Layer and rectangle are for information.\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for edge in EDGES:
            for row in edge_order(rows, edge):
                corners = [format_microns(value, lef.units) for value in row["rectangle"]]
                stream.write("\t".join([row["pin"], edge, str(row["index"]), row["layer"], *corners]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the table of a LEF abstract's signal pins.")
    parser.add_argument("lef", help="LEF abstract, or - for the standard input")
    parser.add_argument("table", help="table to write")
    parser.add_argument("--macro", default="tmu")
    parser.add_argument("--release", help="release that the abstract belongs to, named in the table")
    parser.add_argument("--commit", help="commit that holds the release's abstract, named in the table")
    args = parser.parse_args()
    if bool(args.release) != bool(args.commit):
        parser.error("--release and --commit go together")

    try:
        lef = Lef(args.lef, args.macro)
        print(f"pin_table: reading the signal pins of macro {args.macro} from {lef.source}")
        lef.read()
        rows = place_pins(lef)
        print(f"pin_table: {len(rows)} signal pins, {edge_counts(rows)}")
        write_table(args.table, rows, lef, args.release, args.commit)
    except (OSError, ReadError) as error:
        print(f"pin_table: FAIL, {error}")
        return 1
    print(f"pin_table: wrote {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
