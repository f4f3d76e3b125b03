#!/usr/bin/env python3
"""Port slacks of the Liberty models against the flat block, from the tables of
scripts/port_timing.tcl.

    python3 scripts/compare_port_timing.py FLAT_SLOW MODEL_SLOW FLAT_FAST MODEL_FAST
"""
import re
import sys

# Budgeted ports and the clock of their budget
GROUPS = [
    ("digest_valid", "clk"),
    ("digest_key", "clk"),
    ("export_ready", "clk"),
    ("export_valid", "clk"),
    ("export_data", "clk"),
    ("cfg_req", "cfg_clk"),
    ("cfg_we", "cfg_clk"),
    ("cfg_addr", "cfg_clk"),
    ("cfg_wdata", "cfg_clk"),
    ("cfg_ack", "cfg_clk"),
    ("cfg_rdata", "cfg_clk"),
]

# Tolerance (ps)
# The model folds each port register's own clock arrival into its arcs, and
# is extracted from the same graph, libraries, parasitics and derates as the
# flat run, so with both slacks taken from the same reference only numerical
# terms are left: a second linear interpolation in the model's slew and load
# tables (under 0.5 ps for the slews and loads of a BUFx2 driver and a 5 fF
# load), the lumped pin capacitance that the parent's driver sees in place of
# the extracted net (under 0.1 ps), and the 0.01 ps rounding of the Liberty
# file. 2 ps covers these twice over and stays well below the smallest fault
# the check is meant to find: a mean arrival folded in place of the register's
# own (the port registers sit up to about 13 ps from the mean at SS), a port
# driver counted twice (about 20 ps), or a derate lost on the block tree (5%
# of about 250 ps).
TOLERANCE = 2.0


class TableError(Exception):
    pass


def read_table(path):
    references = {}
    directions = {}
    slacks = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        reference = re.match(r"^reference (\S+) (\{.*\}|\S+) (-?[\d.]+) (-?[\d.]+)$", line)
        port = re.match(r"^port (\S+) (input|output|inout)$", line)
        slack = re.match(r"^slack (\S+) (\S+) (\S+) (\S+) (\S+)$", line)
        if reference:
            references[reference.group(1)] = (float(reference.group(3)), float(reference.group(4)))
        elif port:
            directions[port.group(1)] = port.group(2)
        elif slack:
            values = slack.group(2, 3, 4, 5)
            slacks[slack.group(1)] = [None if value == "none" else float(value) + 0.0 for value in values]
        else:
            raise TableError(f"{path}:{number}: unparsed line: {line}")
    if not directions:
        raise TableError(f"{path}: no ports")
    return references, directions, slacks


def bits_of(group, directions):
    pattern = re.compile(re.escape(group) + r"(\[(\d+)\])?$")
    bits = [name for name in directions if pattern.match(name)]
    return sorted(bits, key=lambda name: int(pattern.match(name).group(2) or 0))


def main(flat_slow_path, model_slow_path, flat_fast_path, model_fast_path):
    flat_slow = read_table(flat_slow_path)
    model_slow = read_table(model_slow_path)
    flat_fast = read_table(flat_fast_path)
    model_fast = read_table(model_fast_path)
    failures = 0

    def fail(message):
        nonlocal failures
        print(f"FAIL  {message}")
        failures += 1

    # Ports on both sides
    flat_directions = flat_slow[1]
    for label, table in (("slow model", model_slow), ("fast model", model_fast), ("fast flat", flat_fast)):
        directions = table[1]
        for name in sorted(set(flat_directions) - set(directions)):
            fail(f"port {name} missing in the {label} table")
        for name in sorted(set(directions) - set(flat_directions)):
            fail(f"port {name} of the {label} table is not a port of the block")
        for name in sorted(set(directions) & set(flat_directions)):
            if directions[name] != flat_directions[name]:
                fail(f"port {name} is {directions[name]} in the {label} table, {flat_directions[name]} in the block")
    for clock in ("clk", "cfg_clk"):
        if clock not in flat_slow[0] or clock not in flat_fast[0]:
            fail(f"no reference arrival of {clock} in the flat tables")
    if failures:
        return 1

    # Reference
    # The constraints count every budget from a register near the mean clock
    # arrival (at_mean_arrival). The flat run takes that register's late
    # arrival for the max input delays and its early arrival for the min ones,
    # its early arrival for the max output delays and its late one for the min
    # ones. The parent holds no register, so its budgets start at the clock
    # edge, while the model's arcs already carry the block's tree from its
    # clock pin, which would leave every model slack off by about 250 ps at SS.
    # The model's slacks are therefore moved to the flat run's reference
    # arrivals. The flat run also credits the common-path pessimism between
    # the reference register and an output's register (5 to 20 ps), which a
    # model has no clock path to share, so the flat slacks are compared without
    # that credit.
    def moved(model_value, direction, check, early, late):
        if direction == "input":
            return model_value - late if check == "setup" else model_value + early
        return model_value + early if check == "setup" else model_value - late

    checks = (
        ("setup", "slow", flat_slow, model_slow, 0),
        ("hold", "fast", flat_fast, model_fast, 2),
    )
    print("Port slacks, Liberty model against the flat block (ps)")
    print("Model slacks from the flat run's reference arrivals, flat slacks without the common-path credit")
    print(f"{'group':14s} {'bits':>4s}  {'check':5s} {'corner':6s} {'model':>9s} {'flat':>9s} "
          f"{'credit':>7s} {'difference':>11s}")
    group_results = []
    for group, clock in GROUPS:
        bits = bits_of(group, flat_directions)
        if not bits:
            fail(f"{group}: no such port in the block")
            continue
        group_ok = True
        for check, corner, flat, model, column in checks:
            early, late = flat[0][clock]
            worst_model = worst_flat = worst_difference = None
            credits = []
            for name in bits:
                direction = flat_directions[name]
                flat_slack, flat_credit = flat[2].get(name, [None] * 4)[column:column + 2]
                model_slack, model_credit = model[2].get(name, [None] * 4)[column:column + 2]
                if flat_slack is None or model_slack is None:
                    fail(f"{name} {check}: no {'flat' if flat_slack is None else 'model'} path at {corner}")
                    group_ok = False
                    continue
                model_value = moved(model_slack - model_credit, direction, check, early, late)
                flat_value = flat_slack - flat_credit
                difference = model_value - flat_value
                credits.append(abs(flat_credit) if abs(flat_credit) < 0.005 else flat_credit)
                worst_model = model_value if worst_model is None else min(worst_model, model_value)
                worst_flat = flat_value if worst_flat is None else min(worst_flat, flat_value)
                if worst_difference is None or abs(difference) > abs(worst_difference):
                    worst_difference = difference
                if abs(difference) > TOLERANCE:
                    fail(f"{name} {check} at {corner}: model {model_value:.2f}, flat {flat_value:.2f}, "
                         f"difference {difference:+.2f}")
                    group_ok = False
            if worst_model is not None:
                credit = f"{min(credits):.1f}-{max(credits):.1f}" if max(credits) > min(credits) else f"{credits[0]:.1f}"
                print(f"{group:14s} {len(bits):4d}  {check:5s} {corner:6s} {worst_model:9.2f} {worst_flat:9.2f} "
                      f"{credit:>7s} {worst_difference:+11.2f}")
        group_results.append((group, len(bits), group_ok))

    for group, count, ok in group_results:
        print(f"{'PASS' if ok else 'FAIL'}  {group:14s} {count} bits within {TOLERANCE:g} ps at setup and hold")
    if failures:
        print(f"compare_port_timing: {failures} failed")
        return 1
    print("compare_port_timing: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: compare_port_timing.py FLAT_SLOW MODEL_SLOW FLAT_FAST MODEL_FAST")
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, TableError, ValueError) as error:
        print(f"FAIL  compare_port_timing could not run: {error}")
        sys.exit(2)
