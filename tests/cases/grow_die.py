#!/usr/bin/env python3
"""Bad input for scripts/check_floorplan.tcl: a placed DEF whose die is 10.8 um
wider than the outline frozen with the RTL.

    python3 tests/cases/grow_die.py build/pnr/4_place.def build/pnr/bad_die.def
    CHECK_DEF=build/pnr/bad_die.def openroad -exit scripts/check_floorplan.tcl

The check must then report FAIL for outline and exit with 1.
"""
import re
import sys

WIDER = 10800


def main(source, target):
    text = open(source).read()
    pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit("no DIEAREA in %s" % source)
    x1, y1, x2, y2 = (int(value) for value in found.groups())
    line = "DIEAREA ( %d %d ) ( %d %d ) ;" % (x1, y1, x2 + WIDER, y2)
    open(target, "w").write(text[:found.start()] + line + text[found.end():])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
