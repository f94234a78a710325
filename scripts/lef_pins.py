#!/usr/bin/env python3
# Pins and outline of a LEF abstract against the fixed pins of release 1.0

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


def fail(message):
    print(f"FAIL lef_pins: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        fail(f"{where}: '{text}' is not a number")


def rectangle(values, where):
    x1, y1, x2, y2 = (number(value, where) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def show(shape):
    layer, box = shape
    return layer + " " + " ".join(format(value.normalize(), "f") if isinstance(value, Decimal) else value
                                  for value in box)


# release pins
# Signal pins are place_pin commands, centred on their location. Supply pins are a list of shapes.
PLACE_PIN = re.compile(r"place_pin -pin_name \{?([^\s{}]+)\}? -layer (\S+) -location \{(\S+) (\S+)\}"
                       r" -pin_size \{(\S+) (\S+)\}$")
DIE_AREA = re.compile(r"set release_die_area \{(\S+) (\S+) (\S+) (\S+)\}$")
SUPPLY_SHAPE = re.compile(r"\{(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)\}$")


def read_release(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the release pins: {error}")

    die = None
    pins = {}
    in_supplies = False
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if in_supplies:
            if text == "}":
                in_supplies = False
                continue
            match = SUPPLY_SHAPE.match(text)
            if not match:
                fail(f"{where}: not a supply shape: {text}")
            name, layer = match.group(1), match.group(2)
            pins.setdefault(name, []).append((layer, rectangle(match.groups()[2:], where)))
            continue
        if text == "set release_supply_pins {":
            in_supplies = True
            continue
        match = DIE_AREA.match(text)
        if match:
            die = rectangle(match.groups(), where)
            continue
        match = PLACE_PIN.match(text)
        if not match:
            fail(f"{where}: not understood: {text}")
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (number(value, where) for value in match.groups()[2:])
        if name in pins:
            fail(f"{where}: {name} is placed twice")
        pins[name] = [(layer, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))]

    if die is None or not pins or in_supplies:
        fail(f"{path} has no die area, no pins or an unfinished supply list")
    return die, pins


# LEF
def read_lef(path, macro):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the LEF: {error}")

    found = False
    size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    pin = None
    layer = None
    section = None
    for line_number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{line_number}"
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if not found:
            found = keyword == "MACRO" and len(words) > 1 and words[1] == macro
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro and section is None:
            break
        if section is None:
            if keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{where}: SIZE not understood")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "ORIGIN":
                origin = (number(words[1], where), number(words[2], where))
            elif keyword == "PIN":
                section = "PIN"
                pin = words[1]
                if pin in pins:
                    fail(f"{where}: PIN {pin} appears twice")
                pins[pin] = []
                layer = None
            elif keyword == "OBS":
                section = "OBS"
            continue
        if keyword == "END":
            if section == "OBS" or (len(words) > 1 and words[1] == pin):
                section = None
            continue
        if section != "PIN":
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                fail(f"{where}: RECT not understood")
            pins[pin].append((layer, rectangle(values, where)))
        elif keyword in ("POLYGON", "VIA", "PATH"):
            pins[pin].append((layer or "?", (keyword,)))

    if not found:
        fail(f"{path} has no MACRO {macro}")
    if size is None or not pins:
        fail(f"{path}: MACRO {macro} has no SIZE or no PIN")
    return size, origin, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="trancoso_tmu")
    arguments = parser.parse_args()

    die, release = read_release(arguments.pins)
    size, origin, lef = read_lef(arguments.lef, arguments.macro)
    differences = []

    # outline
    # The release die starts at 0 0, so LEF coordinates match it only with the origin there too.
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        differences.append(f"SIZE {size[0]} BY {size[1]} in the LEF, die {die_size[0]} x {die_size[1]}"
                           " in release 1.0")
    if origin != (-die[0], -die[1]):
        differences.append(f"ORIGIN {origin[0]} {origin[1]} in the LEF, die corner {die[0]} {die[1]}"
                           " in release 1.0")

    # pins
    for name in sorted(set(release) | set(lef)):
        if name not in lef:
            differences.append(f"{name} is missing from the LEF")
            continue
        if name not in release:
            differences.append(f"{name} is in the LEF but not in release 1.0")
            continue
        expected = sorted(release[name], key=str)
        actual = sorted(lef[name], key=str)
        if expected == actual:
            continue
        only_release = [shape for shape in expected if shape not in actual]
        only_lef = [shape for shape in actual if shape not in expected]
        differences.append(f"{name} differs: release 1.0 has {', '.join(map(show, only_release)) or 'no other shape'},"
                           f" the LEF has {', '.join(map(show, only_lef)) or 'no other shape'}"
                           f" ({len(expected)} and {len(actual)} shapes)")

    for difference in differences:
        print(f"FAIL lef_pins: {difference}")
    shapes = sum(len(shapes) for shapes in lef.values())
    if differences:
        fail(f"{len(differences)} differences between {arguments.lef} and release 1.0")
    print(f"PASS lef_pins: {len(lef)} pins with {shapes} shapes and the outline"
          f" {size[0]} x {size[1]} um as in release 1.0 ({arguments.lef})")


main()
