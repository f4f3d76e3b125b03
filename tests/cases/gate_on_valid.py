#!/usr/bin/env python3
"""Bad input for the power goal: a routed DEF in which every counter macro's
clock gates are enabled by any valid digest of the row instead of their bank.
Each read gate's ENA moves to the row's s4_valid register and each write
gate's ENA to its s7_valid register, in both banks.

    python3 tests/cases/gate_on_valid.py build/lowpower/pnr/6_final.def faulted.def [GATES]

GATES is the number of counter clock gates, 36 at six levels (the default)
and 24 at four.

The macros then see an edge in every cycle with a digest in the stage, about
twice their bank's share, and workload power must exceed the goal.
"""
import re
import sys

GATE = re.compile(r"^u_row(\d+)\.g_lane\\\[\d+\\\]\.g_bank\\\[\d+\\\]\.u_ram\.u_(read|write)_gate\.u_icg$")
VALID = re.compile(r"^u_row(\d+)\.s([47])_valid\$\S*$")
CONNECTION = re.compile(r" \( (\S+) (\S+) \)")
STAGE = {"read": "4", "write": "7"}
INVERTER = "INVx2_ASAP7_75t_L"
INVERTER_PITCH = 1080


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def main(source, target, gate_count=36):
    lines = open(source).read().split("\n")

    # Gates and valid registers
    gates, flops = {}, {}
    start, end = section(lines, "COMPONENTS")
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if name.endswith("_valid_inverter"):
            sys.exit("%s already has the gates on the valid registers" % source)
        found = GATE.match(name)
        if found and master.startswith("ICG"):
            gates[name] = (found.group(1), STAGE[found.group(2)])
        found = VALID.match(name)
        if found:
            if (found.group(1), found.group(2)) in flops:
                sys.exit("two registers for s%s_valid of row %s" % (found.group(2), found.group(1)))
            flops[(found.group(1), found.group(2))] = name
    if len(gates) != gate_count:
        sys.exit("found %d counter clock gates, expected %d" % (len(gates), gate_count))
    wanted = set(gates.values())
    if not wanted <= flops.keys():
        sys.exit("no valid register for %s" % sorted(wanted - flops.keys()))

    # Nets of the gate enables and the valid registers
    start, end = section(lines, "NETS")
    net_count_line = start
    enable_lines, valid_nets = {}, {}
    flop_names = {name: key for key, name in flops.items()}
    net_start = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.startswith("    - "):
            net_start = index
        if " ENA )" not in line and " Q" not in line:
            continue
        for instance, pin in CONNECTION.findall(line):
            if pin == "ENA" and instance in gates:
                enable_lines[instance] = index
            elif pin in ("Q", "QN") and instance in flop_names:
                valid_nets[flop_names[instance]] = (net_start, pin)

    missing = sorted(set(gates) - set(enable_lines))
    if missing:
        sys.exit("ENA of %d gates is on no net, for example %s" % (len(missing), missing[0]))

    # Registers with only an inverted output get an inverter, so that the
    # gates see the true valid flag. The inverters stand side by side in the
    # die's lower left corner. Placed over its register, an inverter's input
    # would touch the register's routed output pin, and extraction stops on
    # that short.
    corner = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", "\n".join(lines[:start]), re.M)
    x, y = (int(value) for value in corner.groups())
    new_components, new_nets, valid_net_names = [], [], {}
    for key in sorted(wanted):
        row, stage = key
        flop = flops[key]
        if key not in valid_nets:
            sys.exit("output of %s is on no net" % flop)
        first, pin = valid_nets[key]
        name = lines[first].split()[1]
        if pin == "QN":
            inverter = "u_row%s.s%s_valid_inverter" % (row, stage)
            new_components.append("    - %s %s + PLACED ( %d %d ) N ;" % (inverter, INVERTER, x, y))
            x += INVERTER_PITCH
            head = "    - %s" % name
            lines[first] = head + " ( %s A )" % inverter + lines[first][len(head):]
            name = "u_row%s.s%s_valid_enable" % (row, stage)
            new_nets.append([name, "( %s Y )" % inverter])
        else:
            new_nets.append([name, None])
        valid_net_names[key] = len(new_nets) - 1

    # Move the enables
    moved = 0
    for gate, key in sorted(gates.items()):
        index = enable_lines[gate]
        token = " ( %s ENA )" % gate
        if token not in lines[index]:
            continue
        lines[index] = lines[index].replace(token, "", 1)
        new_nets[valid_net_names[key]].append("( %s ENA )" % gate)
        moved += 1

    # Pins onto an existing net go after its name, new nets at the end.
    added = []
    for net in new_nets:
        name, driver, pins = net[0], net[1], net[2:]
        if driver is None:
            first = next(index for index in range(start + 1, end) if lines[index].startswith("    - %s " % name))
            head = "    - %s" % name
            lines[first] = head + " " + " ".join(pins) + lines[first][len(head):]
        else:
            added.append("    - %s %s %s + USE SIGNAL ;" % (name, driver, " ".join(pins)))
    lines[end:end] = added
    lines[net_count_line] = re.sub(r"\d+", str(int(lines[net_count_line].split()[1]) + len(added)), lines[net_count_line], 1)

    start, end = section(lines, "COMPONENTS")
    lines[end:end] = new_components
    lines[start] = re.sub(r"\d+", str(int(lines[start].split()[1]) + len(new_components)), lines[start], 1)

    print("moved %d gate enables onto the valid registers, with %d inverters" % (moved, len(new_components)))
    if moved != gate_count:
        sys.exit("moved %d gate enables, expected %d" % (moved, gate_count))
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gate_on_valid.py SOURCE_DEF TARGET_DEF [GATES]")
    main(sys.argv[1], sys.argv[2], *[int(count) for count in sys.argv[3:]])
