#!/usr/bin/env python3
"""Pins and size of the abstract LEF against the routed DEF.

    python3 scripts/check_lef_pins.py build/views/lucuma_hhd.lef build/pnr/6_final.def
"""
import re
import sys

# A point may be off by one database unit, from the LEF's rounding to microns.
TOLERANCE_DBU = 1

# DEF orientation of a pin shape about the pin's own origin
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


class ParseError(Exception):
    pass


def lef_tokens(path):
    for line in open(path):
        line = line.split("#", 1)[0]
        for token in re.findall(r"[^\s;]+|;", line):
            yield token


def read_lef(path):
    """Returns size, origin and {pin: {direction, use, shapes}} of the one MACRO."""
    tokens = list(lef_tokens(path))
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            if macro is not None:
                raise ParseError(f"{path}: more than one MACRO")
            macro = tokens[position + 1]
            position += 2
        elif macro and token == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif macro and token == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif macro and token == "PIN":
            name = tokens[position + 1]
            position, pins[name] = read_lef_pin(tokens, position + 2, name, path)
        elif macro and token == "OBS":
            while tokens[position] != "END":
                position += 1
            position += 1
        else:
            position += 1
    if macro is None or size is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return macro, size, origin, pins


def read_lef_pin(tokens, position, name, path):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    layer = None
    while True:
        token = tokens[position]
        if token == "END" and tokens[position + 1] == name:
            return position + 2, pin
        if token == "DIRECTION":
            pin["direction"] = tokens[position + 1]
            position += 2
        elif token == "USE":
            pin["use"] = tokens[position + 1]
            position += 2
        elif token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token == "RECT":
            position += 1
            if tokens[position] == "MASK":
                position += 2
            values = tuple(float(value) for value in tokens[position:position + 4])
            pin["shapes"].add((layer, values))
            position += 4
        elif token in ("POLYGON", "VIA"):
            raise ParseError(f"{path}: pin {name} has a {token}, which this check does not compare")
        else:
            position += 1
        if position >= len(tokens):
            raise ParseError(f"{path}: pin {name} has no END")


def read_def(path):
    """Returns database units, die box and {pin: {direction, use, special, shapes}}."""
    units = None
    die = None
    pins = {}
    in_pins = False
    text = []
    with open(path) as source:
        for line in source:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS\s+\d+\s*;", line):
                    in_pins = True
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    if units is None or die is None or not in_pins:
        raise ParseError(f"{path}: UNITS, DIEAREA or PINS missing")
    for entry in " ".join(text).split(";"):
        if entry.strip():
            name, pin = read_def_pin(entry.split(), path)
            pins[name] = pin
    return units, die, pins


def read_def_pin(tokens, path):
    if tokens[0] != "-":
        raise ParseError(f"{path}: pin entry starts with {tokens[0]}")
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": set()}
    ports = []
    current = None
    position = 2
    while position < len(tokens):
        token = tokens[position]
        if token != "+":
            raise ParseError(f"{path}: pin {name}: unexpected {token}")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif keyword == "PORT":
            current = {"shapes": [], "place": None}
            ports.append(current)
        elif keyword == "LAYER":
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            layer = tokens[position]
            position += 1
            while tokens[position] != "(":
                position += 2
            values = [int(tokens[index]) for index in (position + 1, position + 2, position + 5, position + 6)]
            current["shapes"].append((layer, values))
            position += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if current is None:
                raise ParseError(f"{path}: pin {name} is placed before any shape")
            current["place"] = (int(tokens[position + 1]), int(tokens[position + 2]), tokens[position + 4])
            position += 5
        elif keyword in ("POLYGON", "VIA"):
            raise ParseError(f"{path}: pin {name} has a {keyword}, which this check does not compare")
        else:
            raise ParseError(f"{path}: pin {name}: unknown field {keyword}")
    for port in ports:
        if port["place"] is None:
            raise ParseError(f"{path}: pin {name} has a port without placement")
        x0, y0, orient = port["place"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = sorted(x0 + x for x, _ in corners)
            ys = sorted(y0 + y for _, y in corners)
            pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))
    return name, pin


def shapes_match(lef_shapes, def_shapes):
    """Pairs every LEF shape with a DEF shape on the same layer, both ways."""
    def close(first, second):
        return first[0] == second[0] and all(abs(a - b) <= TOLERANCE_DBU for a, b in zip(first[1], second[1]))
    return (len(lef_shapes) == len(def_shapes)
            and all(any(close(shape, other) for other in def_shapes) for shape in lef_shapes)
            and all(any(close(shape, other) for other in lef_shapes) for shape in def_shapes))


def main(lef_path, def_path):
    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {item:14s} {detail}")
        failures += not passed

    macro, size, origin, lef_pins = read_lef(lef_path)
    units, die, def_pins = read_def(def_path)
    print(f"LEF {lef_path}: macro {macro}, {len(lef_pins)} pins")
    print(f"DEF {def_path}: {len(def_pins)} pins, {units} units a micron")

    # Outline
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    size_ok = all(abs(a - b) * units <= TOLERANCE_DBU for a, b in zip(size, die_size))
    result(size_ok, "size", f"LEF {size[0]:g} x {size[1]:g} um, DIEAREA {die_size[0]:g} x {die_size[1]:g} um")

    # LEF shapes in the DEF's coordinates
    def placed(shapes):
        return {(layer, tuple(round((value + origin[index % 2]) * units) + die[index % 2]
                              for index, value in enumerate(box)))
                for layer, box in shapes}

    supply_uses = ("POWER", "GROUND")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in supply_uses}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in supply_uses}

    # Signal pins
    bad = 0
    for name in sorted(lef_signals - def_signals):
        print(f"FAIL  pin {name}: in the LEF only")
        bad += 1
    for name in sorted(def_signals - lef_signals):
        print(f"FAIL  pin {name}: in the DEF only")
        bad += 1
    for name in sorted(lef_signals & def_signals):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        lef_direction = (lef_pin["direction"] or "").split()[0]
        if lef_direction != def_pin["direction"]:
            print(f"FAIL  pin {name}: direction {lef_direction} in the LEF, {def_pin['direction']} in the DEF")
            bad += 1
        lef_shapes = placed(lef_pin["shapes"])
        if not shapes_match(lef_shapes, def_pin["shapes"]):
            print(f"FAIL  pin {name}: LEF {sorted(lef_shapes)} against DEF {sorted(def_pin['shapes'])}")
            bad += 1
    result(bad == 0 and len(lef_signals) > 0, "signal_pins",
           f"{len(lef_signals & def_signals)} in both, {len(lef_signals ^ def_signals)} on one side only, {bad} faults")

    # Supply pins
    lef_supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in supply_uses}
    def_supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in supply_uses}
    for name in sorted(set(lef_supplies) | set(def_supplies)):
        lef_pin = lef_supplies.get(name)
        def_pin = def_supplies.get(name)
        present = lef_pin is not None and def_pin is not None and lef_pin["use"] == def_pin["use"]
        detail = []
        for side, pin in (("LEF", lef_pin), ("DEF", def_pin)):
            if pin is None:
                detail.append(f"{side} missing")
            else:
                layers = ",".join(sorted({layer for layer, _ in pin["shapes"]}))
                detail.append(f"{side} {pin['use']} {len(pin['shapes'])} shapes on {layers}")
        if present:
            same = shapes_match(placed(lef_pin["shapes"]), def_pin["shapes"])
            detail.append("shapes equal" if same else "shapes differ")
        result(present, f"supply {name}", ", ".join(detail))
    result(len(lef_supplies) > 0, "supply_pins", f"{len(lef_supplies)} in the LEF, {len(def_supplies)} in the DEF")

    if failures:
        print(f"check_lef_pins: {failures} failed")
        return 1
    print("check_lef_pins: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_lef_pins.py LEF DEF")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  check_lef_pins could not run: {error}")
        sys.exit(2)
