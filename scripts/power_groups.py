#!/usr/bin/env python3
"""Power groups and enable duties of a sign-off power run.

    python3 scripts/power_groups.py SIGNOFF_OUT LIMITS_TOML

SIGNOFF_OUT is the sign-off command's output folder of a run with the power
check (power/instances.tsv, activity/activity.tcl, report.json). The
instance table gives each macro's and each memory gate's power from the
views; the fixed macro power comes from the limits' [power] macro_mw and is
added once for each macro. Duties are the fraction of the workload run in
which a register output is high.
"""
import json
import re
import sys
import tomllib

MEMORY_GATE = re.compile(r"(\.u_(read|write)_gate\.u_icg|^u_keystore\.u_ram_(low|high)\.u_gate\.u_icg)$")
DUTIES = [
    ("digest_valid", r"^digest_valid$"),
    ("row 0 bank 0 read enable", r"^u_row0\.s4_read_enable\\\[0\\\]\\\$\S*\.QN?$"),
    ("row 0 bank 0 write enable", r"^u_row0\.s7_write_enable\\\[0\\\]\\\$\S*\.QN?$"),
    ("key-store enable", r"^u_keystore\.ram_enable\\\$\S*\.QN?$"),
]


def fail(message):
    sys.exit("FAIL  power_groups: " + message)


def main(out_dir, limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    fixed = limits.get("power", {}).get("macro_mw", {})
    if not fixed:
        fail("no [power] macro_mw in " + limits_path)

    groups = {}
    with open(out_dir + "/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("unexpected header " + " ".join(header))
        for line in table:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail("unparsed line " + line.strip())
            name, cell, total = words[0], words[1], float(words[-1])
            if cell in fixed:
                group = cell
            elif MEMORY_GATE.search(name):
                group = "memory gates"
            else:
                group = "other standard cells"
            count, power = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, power + total * 1000.0)

    figures = json.load(open(out_dir + "/report.json"))["figures"]
    total = 0.0
    for group in sorted(groups):
        count, power = groups[group]
        total += power
        print(f"group  {group:24s} {count:7d}  {power:8.2f} mW")
    fixed_power = sum(fixed[cell] * groups[cell][0] for cell in fixed if cell in groups)
    total += fixed_power
    print(f"group  {'fixed macro power':24s} {'':7s}  {fixed_power:8.2f} mW")
    print(f"total  {'sum of the groups':24s} {'':7s}  {total:8.2f} mW against power_mw {figures['power_mw']:.2f}")
    if abs(total - figures["power_mw"]) > 0.05:
        fail("the groups do not add up to power_mw")
    for name in ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "leakage_power_mw"):
        print(f"figure {name:24s} {figures[name]:8.2f} mW")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(out_dir + "/activity/activity.tcl") as script:
        for line in script:
            found = pattern.match(line.strip())
            if found:
                activity[found.group(1)] = float(found.group(3))
    for label, expression in DUTIES:
        names = [name for name in activity if re.match(expression, name)]
        if len(names) != 1:
            fail(f"{label}: {len(names)} matching nets")
        duty = activity[names[0]]
        if names[0].endswith(".QN"):
            duty = 1.0 - duty
        print(f"duty   {label:24s} {100.0 * duty:6.1f} %")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py SIGNOFF_OUT LIMITS_TOML")
    main(*sys.argv[1:])
