#!/usr/bin/env python3
"""Outline, pins and macro places of the block as the chip sees them, against a record."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def nanometres(text, line):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise LefError(f"line {line}: {text} is not a number")
    if value != value.to_integral_value():
        raise LefError(f"line {line}: {text} is finer than 1 nm")
    return int(value)


def microns(value):
    return f"{Decimal(value) / 1000:.3f}"


class Lef:
    def __init__(self, path):
        self.tokens = []
        with open(path) as stream:
            for number, text in enumerate(stream, 1):
                for token in text.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((number, token))
        self.position = 0
        self.macros = []

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][0]
        return self.tokens[-1][0] if self.tokens else 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        token = self.tokens[self.position][1]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        found = self.next()
        if found != name:
            raise LefError(f"line {self.line()}: END {found} closes {name}")

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return

    def parse(self):
        while self.position < len(self.tokens):
            line = self.line()
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_to_end(keyword)
            elif keyword == "MACRO":
                self.macros.append(self.macro(self.next()))
            elif keyword == "END" and self.next() == "LIBRARY":
                return
            else:
                raise LefError(f"line {line}: unparsed statement {keyword}")
        raise LefError("no END LIBRARY")

    def macro(self, name):
        macro = {"name": name, "origin": (0, 0), "size": None, "pins": {}}
        while True:
            line = self.line()
            keyword = self.next()
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"):
                self.statement()
            elif keyword == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    raise LefError(f"line {line}: ORIGIN {' '.join(words)}")
                macro["origin"] = tuple(nanometres(word, line) for word in words)
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {line}: SIZE {' '.join(words)}")
                macro["size"] = (nanometres(words[0], line), nanometres(words[2], line))
            elif keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    raise LefError(f"line {line}: PIN {pin_name} appears twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                while self.next() != "END":
                    self.statement()
            elif keyword == "END":
                self.end(name)
                return macro
            else:
                raise LefError(f"line {line}: unparsed statement {keyword} in MACRO {name}")

    def pin(self, name):
        pin = {"direction": "unset", "use": "unset", "ports": 0, "shapes": []}
        while True:
            line = self.line()
            keyword = self.next()
            if keyword in ("DIRECTION", "USE"):
                words = self.statement()
                if len(words) != 1:
                    raise LefError(f"line {line}: unparsed statement {keyword} {' '.join(words)} in PIN {name}")
                pin[keyword.lower()] = words[0]
            elif keyword == "PORT":
                pin["ports"] += 1
                pin["shapes"] += self.port(name)
            elif keyword == "END":
                self.end(name)
                return pin
            else:
                raise LefError(f"line {line}: unparsed statement {keyword} in PIN {name}")

    def port(self, name):
        shapes = []
        layer = None
        while True:
            line = self.line()
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER" and len(words) == 1:
                layer = words[0]
            elif keyword == "RECT" and len(words) == 4 and layer:
                x0, y0, x1, y1 = (nanometres(word, line) for word in words)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise LefError(f"line {line}: unparsed statement {keyword} {' '.join(words)} in PIN {name}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_text(shape):
    return " ".join([shape[0]] + [microns(value) for value in shape[1:]])


def record(lef_path, source):
    lef = Lef(lef_path)
    lef.parse()
    if len(lef.macros) != 1:
        raise LefError(f"{len(lef.macros)} macros, not one")
    macro = lef.macros[0]
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro['name']} has no PIN")

    # outline in the pins' coordinates, which LEF shifts by -ORIGIN
    x0, y0 = -macro["origin"][0], -macro["origin"][1]
    lines = [f"# generated by scripts/block_outline.py from {source}"]
    lines.append(f"block {macro['name']}")
    lines.append("outline " + " ".join(microns(value) for value in (x0, y0, x0 + macro["size"][0], y0 + macro["size"][1])))
    for name in sorted(macro["pins"], key=natural):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']} ports {pin['ports']}")
        for shape in sorted(pin["shapes"]):
            lines.append(f"rect {name} {shape_text(shape)}")
    return "\n".join(lines) + "\n"


def read_record(path):
    block = None
    outline = None
    pins = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "block" and len(words) == 2:
                block = words[1]
            elif words[0] == "outline" and len(words) == 5:
                outline = tuple(nanometres(word, number) for word in words[1:])
            elif words[0] == "pin" and len(words) == 6 and words[4] == "ports" and words[1] not in pins:
                pins[words[1]] = {"direction": words[2], "use": words[3], "ports": int(words[5]), "shapes": []}
            elif words[0] == "rect" and len(words) == 7 and words[1] in pins:
                pins[words[1]]["shapes"].append((words[2],) + tuple(nanometres(word, number) for word in words[3:]))
            else:
                raise LefError(f"{path} line {number}: unread line {text.strip()}")
    if block is None or outline is None:
        raise LefError(f"{path} has no block or outline line")
    if not pins:
        raise LefError(f"{path} has no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return block, outline, pins


def outline_text(outline):
    x0, y0, x1, y1 = outline
    return f"{microns(x1 - x0)} x {microns(y1 - y0)} um at ({microns(x0)}, {microns(y0)})"


def shapes_text(shapes, limit=3):
    text = ", ".join(shape_text(shape) for shape in shapes[:limit])
    if len(shapes) > limit:
        text += f" and {len(shapes) - limit} more"
    return text or "none"


def pin_differences(name, old, new, database):
    differences = []
    if old["direction"] != new["direction"]:
        differences.append(f"direction {old['direction']} in the record, {new['direction']} now")
    # the database keeps the clock ports' use as SIGNAL, and the LEF writer
    # marks them CLOCK, so a database is held only to supply use
    supply = ("POWER", "GROUND")
    if (old["use"] != new["use"]) and (not database or old["use"] in supply or new["use"] in supply):
        differences.append(f"use {old['use']} in the record, {new['use']} now")
    if old["ports"] != new["ports"]:
        differences.append(f"{old['ports']} ports in the record, {new['ports']} now")
    if old["shapes"] != new["shapes"]:
        lost = [shape for shape in old["shapes"] if shape not in new["shapes"]]
        added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
        differences.append(f"record has {shapes_text(lost)}, now {shapes_text(added)}")
    return differences


def compare(record_path, new_path, database):
    old_block, old_outline, old_pins = read_record(record_path)
    new_block, new_outline, new_pins = read_record(new_path)
    results = []

    def item(passed, name, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    item(old_block == new_block, "block name",
         new_block if old_block == new_block else f"{old_block} in the record, {new_block} now")
    item(old_outline == new_outline, "outline size",
         outline_text(new_outline) if old_outline == new_outline
         else f"{outline_text(old_outline)} in the record, {outline_text(new_outline)} now")

    missing = sorted(set(old_pins) - set(new_pins), key=natural)
    extra = sorted(set(new_pins) - set(old_pins), key=natural)
    if missing or extra:
        item(False, "pin set", f"missing {' '.join(missing) or 'none'}, extra {' '.join(extra) or 'none'}")
    else:
        item(True, "pin set", f"{len(new_pins)} pins")

    supply = ("POWER", "GROUND")
    signals = [name for name in old_pins if name in new_pins and old_pins[name]["use"] not in supply]
    differing = 0
    for name in sorted(signals, key=natural):
        differences = pin_differences(name, old_pins[name], new_pins[name], database)
        if differences:
            item(False, f"pin {name}", "; ".join(differences))
            differing += 1
    if not signals:
        item(False, "signal pins", "none in common with the record")
    elif not differing:
        item(True, "signal pins", f"{len(signals)} pins with the record's direction, use and shapes")
    else:
        item(False, "signal pins", f"{differing} of {len(signals)} differ")

    supplies = [name for name in sorted(old_pins, key=natural) if old_pins[name]["use"] in supply]
    if not supplies:
        item(False, "supply pins", "none in the record")
    for name in supplies:
        if name not in new_pins:
            item(False, f"supply pin {name}", "missing")
            continue
        differences = pin_differences(name, old_pins[name], new_pins[name], database)
        layers = " ".join(sorted({shape[0] for shape in new_pins[name]["shapes"]}))
        item(not differences, f"supply pin {name}",
             "; ".join(differences) or f"{new_pins[name]['use']}, {len(new_pins[name]['shapes'])} shapes on {layers}")
    return all(results)


def read_macros(path):
    macros = {}
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or words[0] in macros:
                raise LefError(f"{path} line {number}: unread line {text.strip()}")
            macros[words[0]] = (words[1], nanometres(words[2], number), nanometres(words[3], number), words[4])
    if not macros:
        raise LefError(f"{path} has no macros")
    return macros


def compare_macros(record_path, new_path):
    old = read_macros(record_path)
    new = read_macros(new_path)
    results = []

    def item(passed, name, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def place_text(place):
        return f"{place[0]} at ({microns(place[1])}, {microns(place[2])}) {place[3]}"

    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    if missing or extra:
        item(False, "macro set", f"missing {' '.join(missing) or 'none'}, extra {' '.join(extra) or 'none'}")
    else:
        item(True, "macro set", f"{len(new)} macros")
    differing = 0
    common = sorted(set(old) & set(new))
    for name in common:
        if old[name] != new[name]:
            item(False, f"macro {name}", f"{place_text(old[name])} in the record, {place_text(new[name])} now")
            differing += 1
    if not differing and common:
        item(True, "macro places", f"{len(common)} macros with the record's master, position and orientation")
    return all(results)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("record")
    write.add_argument("lef")
    write.add_argument("--source")
    check = commands.add_parser("compare")
    check.add_argument("record")
    check.add_argument("new")
    check.add_argument("--database", action="store_true")
    places = commands.add_parser("compare-macros")
    places.add_argument("record")
    places.add_argument("new")
    arguments = parser.parse_args()

    try:
        if arguments.command == "record":
            sys.stdout.write(record(arguments.lef, arguments.source or arguments.lef))
            return 0
        if arguments.command == "compare":
            return 0 if compare(arguments.record, arguments.new, arguments.database) else 1
        return 0 if compare_macros(arguments.record, arguments.new) else 1
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
