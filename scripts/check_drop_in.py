#!/usr/bin/env python3
"""A drop-in grade's abstract LEF against its reference release's LEF.

    python3 scripts/check_drop_in.py build/grade1500/views/lucuma_hhd.lef build/eco1/views/lucuma_hhd.lef
"""
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO = "lucuma_hhd"
SUPPLY_USES = ("POWER", "GROUND")


class ParseError(Exception):
    pass


def to_dbu(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise ParseError(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} um is off the {units} units a micron grid")
    return int(value)


def read_lef(path):
    """Returns database units and {macro: {size, origin, pins}}."""
    with open(path) as source:
        lines = [line.split("#", 1)[0].strip() for line in source]
    units = None
    macros = {}
    macro = None
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        where = f"{path}:{number}"
        if macro is None:
            found = re.fullmatch(r"DATABASE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            elif line.startswith("PROPERTYDEFINITIONS"):
                while number < len(lines) and lines[number] != "END PROPERTYDEFINITIONS":
                    number += 1
                number += 1
            elif re.fullmatch(r"MACRO\s+\S+", line):
                if units is None:
                    raise ParseError(f"{where}: MACRO before DATABASE MICRONS")
                name = line.split()[1]
                if name in macros:
                    raise ParseError(f"{where}: macro {name} defined twice")
                macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}}
                macros[name] = macro
            continue

        words = line.split()
        if line == f"END {macro['name']}":
            macro = None
        elif words and words[0] == "SIZE":
            found = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if not found:
                raise ParseError(f"{where}: cannot parse '{line}'")
            macro["size"] = tuple(to_dbu(value, units, where) for value in found.groups())
        elif words and words[0] == "ORIGIN":
            found = re.fullmatch(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", line)
            if not found:
                raise ParseError(f"{where}: cannot parse '{line}'")
            macro["origin"] = tuple(to_dbu(value, units, where) for value in found.groups())
        elif words and words[0] == "PIN":
            if len(words) != 2:
                raise ParseError(f"{where}: cannot parse '{line}'")
            if words[1] in macro["pins"]:
                raise ParseError(f"{where}: pin {words[1]} defined twice")
            number, macro["pins"][words[1]] = read_pin(lines, number, words[1], units, path)
        elif line == "OBS":
            while number < len(lines) and lines[number] != "END":
                number += 1
            number += 1
    if macro is not None:
        raise ParseError(f"{path}: macro {macro['name']} has no END")
    return units, macros


def read_pin(lines, number, name, units, path):
    """Reads one PIN from the line after its name to its END."""
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    port = None
    layer = None
    while number < len(lines):
        line = lines[number]
        number += 1
        where = f"{path}:{number}: pin {name}"
        direction = re.fullmatch(r"DIRECTION\s+(INPUT|OUTPUT|OUTPUT\s+TRISTATE|INOUT|FEEDTHRU)\s*;", line)
        use = re.fullmatch(r"USE\s+(SIGNAL|ANALOG|POWER|GROUND|CLOCK)\s*;", line)
        layer_line = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
        rect = re.fullmatch(r"RECT\s+(?:MASK\s+(\d+)\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not line:
            continue
        if line == f"END {name}":
            if port is not None:
                raise ParseError(f"{where}: PORT without END")
            return number, pin
        if port is None:
            if direction:
                pin["direction"] = " ".join(direction.group(1).split())
            elif use:
                pin["use"] = use.group(1)
            elif re.fullmatch(r"SHAPE\s+\S+\s*;", line):
                pin["shape"] = line.split()[1]
            elif line == "PORT":
                port = []
                layer = None
            else:
                raise ParseError(f"{where}: cannot parse '{line}'")
        elif layer_line:
            layer = layer_line.group(1)
        elif rect:
            if layer is None:
                raise ParseError(f"{where}: RECT before any LAYER")
            x1, y1, x2, y2 = (to_dbu(value, units, where) for value in rect.groups()[1:])
            mask = f" mask {rect.group(1)}" if rect.group(1) else ""
            port.append((layer + mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif line == "END":
            pin["ports"].append(tuple(sorted(port)))
            port = None
        else:
            raise ParseError(f"{where}: cannot parse '{line}'")
    raise ParseError(f"{path}: pin {name} has no END")


def rectangle(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1} {y1} {x2} {y2})"


def listing(shapes, shown=4):
    if not shapes:
        return "none"
    text = ", ".join(rectangle(shape) for shape in shapes[:shown])
    if len(shapes) > shown:
        text += f" and {len(shapes) - shown} more"
    return text


def compare_pin(name, grade, reference):
    """Returns one line for each way in which the pin differs."""
    faults = []
    if grade["direction"] != reference["direction"]:
        faults.append(f"direction {grade['direction']} against {reference['direction']}")
    if grade["use"] != reference["use"]:
        faults.append(f"use {grade['use']} against {reference['use']}")
    if grade.get("shape") != reference.get("shape"):
        faults.append(f"shape {grade.get('shape')} against {reference.get('shape')}")
    if len(grade["ports"]) != len(reference["ports"]):
        faults.append(f"{len(grade['ports'])} ports against {len(reference['ports'])}")

    def layers(pin):
        return sorted({shape[0] for port in pin["ports"] for shape in port})
    if layers(grade) != layers(reference):
        faults.append(f"layers {','.join(layers(grade))} against {','.join(layers(reference))}")

    grade_shapes = Counter(shape for port in grade["ports"] for shape in port)
    reference_shapes = Counter(shape for port in reference["ports"] for shape in port)
    extra = sorted((grade_shapes - reference_shapes).elements())
    missing = sorted((reference_shapes - grade_shapes).elements())
    if len(extra) == 1 and len(missing) == 1:
        faults.append(f"rectangle {rectangle(extra[0])} against {rectangle(missing[0])}")
    elif extra or missing:
        faults.append(f"rectangles {listing(extra)} against {listing(missing)}")
    elif grade_shapes and Counter(grade["ports"]) != Counter(reference["ports"]):
        faults.append("the same rectangles grouped into other ports")
    return [f"pin {name}: {fault}" for fault in faults]


def main(grade_path, reference_path):
    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {item:14s} {detail}")
        failures += not passed

    sides = []
    for role, path in (("grade", grade_path), ("reference", reference_path)):
        units, macros = read_lef(path)
        if MACRO not in macros:
            raise ParseError(f"{path}: no macro {MACRO}")
        macro = macros[MACRO]
        if macro["size"] is None:
            raise ParseError(f"{path}: macro {MACRO} has no SIZE")
        print(f"{role} {path}: macro {MACRO}, {len(macro['pins'])} pins, {units} units a micron")
        sides.append((units, macro))
    (grade_units, grade), (reference_units, reference) = sides

    # Rectangles are compared as integers, so both files must share a grid.
    result(grade_units == reference_units, "units",
           f"{grade_units} against {reference_units} units a micron")
    if grade_units != reference_units:
        print("check_drop_in: 1 failed")
        return 1

    # Outline
    def outline(macro):
        width, height = (value / grade_units for value in macro["size"])
        x, y = (value / grade_units for value in macro["origin"])
        return f"{width:g} x {height:g} um at origin {x:g} {y:g}"
    result(grade["size"] == reference["size"] and grade["origin"] == reference["origin"], "size",
           f"{outline(grade)} against {outline(reference)}")

    # Pin names
    grade_names = set(grade["pins"])
    reference_names = set(reference["pins"])
    for name in sorted(grade_names - reference_names):
        print(f"FAIL  pin {name}: in the grade only")
    for name in sorted(reference_names - grade_names):
        print(f"FAIL  pin {name}: in the reference only")
    result(grade_names == reference_names and len(grade_names) > 0, "pin_names",
           f"{len(grade_names & reference_names)} in both, {len(grade_names ^ reference_names)} on one side only")
    common = sorted(grade_names & reference_names)

    # Signal pins
    # A pin is a supply pin when either side says so, so that a changed USE
    # is reported under the supplies.
    def is_supply(name):
        return grade["pins"][name]["use"] in SUPPLY_USES or reference["pins"][name]["use"] in SUPPLY_USES
    signals = [name for name in common if not is_supply(name)]
    supplies = [name for name in common if is_supply(name)]
    bad = 0
    for name in signals:
        faults = compare_pin(name, grade["pins"][name], reference["pins"][name])
        for fault in faults:
            print(f"FAIL  {fault}")
        bad += bool(faults)
    result(bad == 0 and len(signals) > 0, "signal_pins", f"{len(signals)} compared, {bad} differ")

    # Supply pins
    for name in supplies:
        faults = compare_pin(name, grade["pins"][name], reference["pins"][name])
        for fault in faults:
            print(f"FAIL  {fault}")
        pin = grade["pins"][name]
        shapes = [shape for port in pin["ports"] for shape in port]
        layers = ",".join(sorted({shape[0] for shape in shapes}))
        result(not faults, f"supply {name}", f"{pin['use']}, {len(shapes)} rectangles on {layers}, "
               + ("equal" if not faults else "differs"))
    result(len(supplies) > 0, "supply_pins", f"{len(supplies)} compared")

    if failures:
        print(f"check_drop_in: {failures} failed")
        return 1
    print("check_drop_in: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_drop_in.py GRADE_LEF REFERENCE_LEF")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ParseError) as error:
        print(f"FAIL  check_drop_in could not run: {error}")
        sys.exit(2)
