#!/usr/bin/env python3
"""Compare two LEF abstracts' macros, sizes and pins, but not their obstructions."""

import argparse
import sys
from collections import Counter


class LefError(Exception):
    pass


def tokenize(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: cannot be read ({error})")
    tokens = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            if line[position] == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise LefError(f"{path}:{number}: unterminated string")
                tokens.append((line[position:end + 1], number))
                position = end + 1
                continue
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            tokens.append((line[position:end], number))
            position = end
    if not tokens:
        raise LefError(f"{path}: empty")
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def next(self, what):
        if self.index >= len(self.tokens):
            raise LefError(f"{self.path}: ends inside {what}")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self, what):
        """Tokens up to the closing semicolon, which is dropped."""
        words = []
        while True:
            token = self.next(what)
            if token == ";":
                return words
            if token.endswith(";") and not token.startswith('"'):
                words.append(token[:-1])
                return words
            words.append(token)

    def expect_end(self, name, what):
        if self.next(what) != "END":
            self.error(f"expected END {name}")
        if name is not None and self.next(what) != name:
            self.error(f"expected END {name}")


def number(reader, text):
    try:
        return round(float(text) * 10000)
    except ValueError:
        reader.error(f"'{text}' is not a number")


def read_shapes(reader, end_name, what, shapes):
    """PORT or OBS body up to its END: layers with RECT, POLYGON, PATH and VIA."""
    layer = None
    while True:
        keyword = reader.next(what)
        if keyword == "END":
            if end_name is not None and reader.next(what) != end_name:
                reader.error(f"expected END {end_name}")
            return
        words = reader.statement(what)
        if keyword == "LAYER":
            if not words:
                reader.error("LAYER without a name")
            layer = words[0]
        elif keyword == "CLASS":
            continue
        elif keyword in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                reader.error(f"{keyword} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            if words[:1] == ["ITERATE"]:
                reader.error(f"{keyword} ITERATE is not handled")
            points = [number(reader, word) for word in words]
            if keyword == "RECT":
                if len(points) != 4:
                    reader.error("RECT needs four numbers")
                x1, y1, x2, y2 = points
                points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            elif len(points) < 4 or len(points) % 2:
                reader.error(f"{keyword} needs pairs of numbers")
            shapes.append((layer, keyword, tuple(points)))
        elif keyword == "VIA":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 3:
                reader.error("VIA needs a point and a name")
            shapes.append(("VIA " + words[2], "VIA", (number(reader, words[0]), number(reader, words[1]))))
        else:
            reader.error(f"unparsed statement {keyword} in {what}")


PIN_PROPERTIES = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}
MACRO_PROPERTIES = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE",
                    "FIXEDMASK"}


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "shapes": []}
    what = f"PIN {name}"
    while True:
        keyword = reader.next(what)
        if keyword == "END":
            if reader.next(what) != name:
                reader.error(f"expected END {name}")
            return pin
        if keyword == "PORT":
            read_shapes(reader, None, what, pin["shapes"])
        elif keyword in PIN_PROPERTIES or keyword.startswith("ANTENNA"):
            words = reader.statement(what)
            if keyword in ("DIRECTION", "USE"):
                pin[keyword] = " ".join(words)
        else:
            reader.error(f"unparsed statement {keyword} in {what}")


def read_macro(reader, name):
    macro = {"SIZE": None, "pins": {}}
    what = f"MACRO {name}"
    while True:
        keyword = reader.next(what)
        if keyword == "END":
            if reader.next(what) != name:
                reader.error(f"expected END {name}")
            if macro["SIZE"] is None:
                reader.error(f"macro {name} has no SIZE")
            return macro
        if keyword == "PIN":
            pin_name = reader.next(what)
            if pin_name in macro["pins"]:
                reader.error(f"pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            read_shapes(reader, None, f"OBS of {name}", [])
        elif keyword == "SIZE":
            words = reader.statement(what)
            if len(words) != 3 or words[1] != "BY":
                reader.error("SIZE needs 'W BY H'")
            macro["SIZE"] = (number(reader, words[0]), number(reader, words[2]))
        elif keyword == "DENSITY":
            while reader.peek() != "END":
                reader.statement(what)
            reader.expect_end(None, what)
        elif keyword in MACRO_PROPERTIES:
            reader.statement(what)
        else:
            reader.error(f"unparsed statement {keyword} in {what}")


def skip_block(reader, name, what):
    """A block that ends with END name, such as UNITS or a SITE."""
    while True:
        if reader.peek() == "END":
            reader.expect_end(name, what)
            return
        reader.statement(what)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.peek() is not None:
        keyword = reader.next("the library")
        if keyword == "MACRO":
            name = reader.next("MACRO")
            if name in macros:
                reader.error(f"macro {name} given twice")
            macros[name] = read_macro(reader, name)
        elif keyword == "END":
            if reader.next("the library") != "LIBRARY" or reader.peek() is not None:
                reader.error("text after the end of the library")
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(reader, keyword, keyword)
        elif keyword == "SITE":
            name = reader.next("SITE")
            skip_block(reader, name, f"SITE {name}")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
            reader.statement(keyword)
        else:
            reader.error(f"unparsed statement {keyword}")
    if not macros:
        raise LefError(f"{path}: holds no MACRO")
    return macros


def microns(value):
    return f"{value / 10000:g}"


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(microns(value) for value in points)


def compare(reference, candidate):
    differences = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"macro {name}: only in the reference")
            continue
        if name not in reference:
            differences.append(f"macro {name}: only in the compared file")
            continue
        old, new = reference[name], candidate[name]
        if old["SIZE"] != new["SIZE"]:
            differences.append(f"macro {name}: SIZE {' BY '.join(map(microns, old['SIZE']))} against "
                               f"{' BY '.join(map(microns, new['SIZE']))}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                differences.append(f"pin {pin}: only in the reference")
                continue
            if pin not in old["pins"]:
                differences.append(f"pin {pin}: only in the compared file")
                continue
            old_pin, new_pin = old["pins"][pin], new["pins"][pin]
            for field in ("DIRECTION", "USE"):
                if old_pin[field] != new_pin[field]:
                    differences.append(f"pin {pin}: {field} {old_pin[field]} against {new_pin[field]}")
            old_shapes, new_shapes = Counter(old_pin["shapes"]), Counter(new_pin["shapes"])
            for shape in sorted(old_shapes - new_shapes):
                differences.append(f"pin {pin}: {shape_text(shape)} only in the reference")
            for shape in sorted(new_shapes - old_shapes):
                differences.append(f"pin {pin}: {shape_text(shape)} only in the compared file")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="LEF abstract to compare against")
    parser.add_argument("compared", help="LEF abstract that must match it")
    arguments = parser.parse_args()
    try:
        reference = read_lef(arguments.reference)
        compared = read_lef(arguments.compared)
    # An input that cannot be read is told apart from a difference
    except LefError as error:
        print(f"compare_lef_pins: FAIL, {error}", file=sys.stderr)
        return 2

    differences = compare(reference, compared)
    pins = sum(len(macro["pins"]) for macro in reference.values())
    shapes = sum(len(pin["shapes"]) for macro in reference.values() for pin in macro["pins"].values())
    if differences:
        for line in differences:
            print(line)
        print(f"compare_lef_pins: FAIL, {len(differences)} differences between {arguments.reference} "
              f"and {arguments.compared}")
        return 1
    macros = f"{len(reference)} macro" + ("s" if len(reference) > 1 else "")
    print(f"compare_lef_pins: PASS, {macros}, {pins} pins and {shapes} pin shapes alike in "
          f"{arguments.reference} and {arguments.compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
