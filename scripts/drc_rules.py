#!/usr/bin/env python3
"""Stock-rule DRC markers of sign-off drc runs by rule: drc_rules.py LABEL=FOLDER ..."""
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

POINT = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


class RunError(Exception):
    pass


def rule_name(name, description):
    # The deck writes M1.S.2 with a blank name and runs one name into its
    # text twice, so take the rule from the text and halve a doubled name.
    rule = (name.strip() or description.strip()).split(" :")[0].strip()
    half = len(rule) // 2
    if half and rule == rule[:half] * 2:
        rule = rule[:half]
    return rule


def box_key(left, bottom, right, top):
    return tuple(round(value, 6) for value in (left, bottom, right, top))


def read_database(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RunError(f"{path}: cannot be read ({error})")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        raise RunError(f"{path}: not a KLayout marker database")

    names = {}
    for category in root.iterfind(".//categories/category"):
        names[category.findtext("name", "")] = category.findtext("description", "")

    markers = set()
    for item in items.iterfind("item"):
        category = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            raise RunError(f"{path}: a {category!r} marker has no shape")
        xs, ys = zip(*points)
        markers.add((rule_name(category, names.get(category, "")), box_key(min(xs), min(ys), max(xs), max(ys))))
    return markers


def read_run(folder):
    folder = Path(folder)
    databases = sorted((folder / "drc").glob("*.lyrdb"))
    if not databases:
        raise RunError(f"{folder}: no marker database (drc/*.lyrdb)")

    # Judged rules and the note's count
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
        stock_total = check["figures"]["drc_stock_markers"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"{folder}: report.json holds no drc run ({error})")
    judged = {item["name"].split("/", 1)[1] for item in check["items"] if item["name"].startswith("rule/")}

    markers = set()
    for database in databases:
        markers |= read_database(database)

    # A window's database also holds markers in its margin, which the
    # sign-off does not count. Its list of counted markers selects them.
    counted = Counter()
    listing = folder / "drc" / "violations.txt"
    try:
        lines = listing.read_text().splitlines()
    except OSError as error:
        raise RunError(f"{listing}: cannot be read ({error})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            marker = (words[0], box_key(*map(float, words[1:5])))
        except (IndexError, TypeError, ValueError):
            raise RunError(f"{listing}:{number}: cannot parse '{line}'")
        if marker not in markers:
            raise RunError(f"{listing}:{number}: {words[0]} marker is in no marker database")
        counted[words[0]] += 1

    stock = Counter({rule: count for rule, count in counted.items() if rule not in judged})
    if sum(stock.values()) != stock_total:
        raise RunError(f"{folder}: {sum(stock.values())} stock markers found, the report counts {stock_total}")
    return stock


def table(labels, runs):
    rules = sorted(set().union(*runs))
    rows = [["Rule", *labels]]
    rows += [[rule, *(f"{run[rule]:,}" for run in runs)] for rule in rules]
    rows.append(["Total", *(f"{sum(run.values()):,}" for run in runs)])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, lines[0], rule, *lines[1:], rule])


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print("usage: drc_rules.py LABEL=FOLDER [LABEL=FOLDER ...]", file=sys.stderr)
        return 2

    labels, runs = [], []
    try:
        for argument in arguments:
            label, folder = argument.split("=", 1)
            labels.append(label)
            runs.append(read_run(folder))
    except RunError as error:
        print(f"drc_rules: {error}", file=sys.stderr)
        return 1

    print(table(labels, runs))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
