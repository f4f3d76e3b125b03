#!/usr/bin/env python3
"""Bad input for scripts/compare_port_timing.py: the slow Liberty model with
the clock-to-output arc of one export pin 30 ps later.

    python3 tests/cases/shift_liberty_arc.py build/views/lucuma_hhd_slow.lib build/checks/views/shifted_slow.lib

Timed in the parent by scripts/port_timing.tcl and compared with the flat
block, that pin must FAIL at setup and the comparison exit with 1.
"""
import re
import sys

PIN = "export_data[5]"
SHIFT = 30.0


def main(source, target):
    lines = open(source).read().split("\n")
    in_pin = False
    in_delay = False
    changed = 0
    for number, line in enumerate(lines):
        if re.match(r"\s*pin\(", line):
            in_pin = line.strip() == 'pin("%s") {' % PIN
        elif in_pin and re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = True
        elif in_delay and "}" in line:
            in_delay = False
        elif in_delay and '"' in line:
            # Only the delay tables of the arcs, not their transitions
            quoted = re.search(r'"([^"]*)"', line)
            values = ",".join("%.2f" % (float(value) + SHIFT) for value in quoted.group(1).split(","))
            lines[number] = line[:quoted.start(1)] + values + line[quoted.end(1):]
            changed += 1
    if not changed:
        sys.exit("no delay table of pin %s in %s" % (PIN, source))
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
