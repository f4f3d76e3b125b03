#!/usr/bin/env python3
"""Bad input for scripts/check_lef_pins.py: the abstract LEF with one digest
pin either moved one M5 track (0.144 um) east or drawn on M6.

    python3 tests/cases/move_lef_pin.py moved build/views/lucuma_hhd.lef build/checks/views/moved.lef
    python3 tests/cases/move_lef_pin.py layer build/views/lucuma_hhd.lef build/checks/views/layer.lef
    python3 scripts/check_lef_pins.py build/checks/views/moved.lef build/pnr/6_final.def

The check must then report FAIL for that pin and exit with 1.
"""
import re
import sys

PIN = "digest_key[17]"
STEP = 0.144
OTHER_LAYER = "M6"


def main(mode, source, target):
    text = open(source).read()
    start = text.find("  PIN %s\n" % PIN)
    end = text.find("  END %s\n" % PIN, start)
    if start < 0 or end < 0:
        sys.exit("no pin %s in %s" % (PIN, source))
    block = text[start:end]
    if mode == "moved":
        def shift(found):
            x1, y1, x2, y2 = (float(value) for value in found.groups())
            return "RECT  %.3f %.3f %.3f %.3f" % (x1 + STEP, y1, x2 + STEP, y2)
        changed = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift, block)
    elif mode == "layer":
        changed = re.sub(r"LAYER \S+ ;", "LAYER %s ;" % OTHER_LAYER, block)
    else:
        sys.exit("mode must be moved or layer")
    if changed == block:
        sys.exit("pin %s has no shape to change" % PIN)
    open(target, "w").write(text[:start] + changed + text[end:])


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
