#!/usr/bin/env python3
"""Bad input for scripts/check_floorplan.tcl: a placed DEF with two digest pins
swapped, which breaks the pipeline's bit order on the south edge.

    python3 tests/cases/swap_digest_pins.py build/flow/4_place.def build/flow/bad_pins.def
    CHECK_DEF=build/flow/bad_pins.def openroad -exit scripts/check_floorplan.tcl

The check must then report FAIL for pins_digest and exit with 1.
"""
import re
import sys

FIRST = "digest_key[3]"
SECOND = "digest_key[4]"


def main(source, target):
    lines = open(source).read().split("\n")
    places = {}
    in_pins = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        elif in_pins:
            start = re.match(r"\s+- (\S+) ", line)
            if start:
                current = start.group(1)
            if current in (FIRST, SECOND) and re.search(r"\+ (FIXED|PLACED) \(", line):
                places[current] = number
    if len(places) != 2:
        sys.exit("both pins must be placed in %s" % source)
    first, second = places[FIRST], places[SECOND]
    lines[first], lines[second] = lines[second], lines[first]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
