#!/usr/bin/env python3
# ============================================================================
# drc_flat.py   Markers of the kit's DRC deck on a merged GDS, by rule
# ============================================================================
#
# Usage: drc_flat.py REPORT SUMMARY --top CELL [--alone REPORT ...] [--header TEXT ...]
#
# In deep mode the deck reports a marker in the cell where its shapes meet,
# and a cell of a macro gets a variant when shapes beside the macro take
# part. A marker inside a macro's cell is therefore the macro's own only
# when the macro gives it alone, too: the same rule, the same cell (variant
# aside) and the same place in that cell. Each --alone report is such a run
# of one of the kit's macros. Sign-off takes the kit's macro layouts as
# right, so their own markers are listed and not counted. Every other
# marker counts.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LISTED = 20


class ReportError(Exception):
    pass


def read_report(path):
    rules = []
    items = []
    try:
        for _, element in ElementTree.iterparse(path):
            if element.tag == "categories":
                rules = [(category.findtext("name") or "").strip("'")
                         for category in element.findall("category")]
            elif element.tag == "item":
                geometry = ""
                for value in element.iter("value"):
                    geometry = (value.text or "").strip()
                    break
                items.append({
                    "rule":     (element.findtext("category") or "").strip("'"),
                    "cell":     (element.findtext("cell") or "").partition(":")[0],
                    "count":    int(element.findtext("multiplicity") or 1),
                    "geometry": geometry,
                })
                element.clear()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} is not a report database ({error})")
    except OSError as error:
        raise ReportError(f"{path} not read ({error})")
    if not rules:
        raise ReportError(f"{path} holds no rule categories")
    for item in items:
        if item["rule"] not in rules:
            raise ReportError(f"{path}: item of unknown rule {item['rule']!r}")
        if not item["cell"]:
            raise ReportError(f"{path}: item of {item['rule']} names no cell")
        if not item["geometry"]:
            raise ReportError(f"{path}: item of {item['rule']} has no place")
    return rules, items


def key(item):
    return item["rule"], item["cell"], item["geometry"]


def bounds(geometry):
    numbers = [float(text) for text in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", geometry.partition(":")[2])]
    if len(numbers) < 4:
        return geometry
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.3f} {min(ys):.3f}) ({max(xs):.3f} {max(ys):.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("summary")
    parser.add_argument("--top", required=True)
    parser.add_argument("--alone", action="append", default=[])
    parser.add_argument("--header", action="append", default=[])
    arguments = parser.parse_args()

    try:
        rules, items = read_report(arguments.report)
        own = set()
        for path in arguments.alone:
            own.update(key(item) for item in read_report(path)[1])
    except ReportError as error:
        print(f"DRC FLAT FAIL: {error}")
        return 1

    table = {}
    counted = []
    for item in items:
        entry = table.setdefault(item["rule"], {"counted": 0, "own": 0, "cells": set()})
        if item["cell"] != arguments.top and key(item) in own:
            entry["own"] += item["count"]
        else:
            entry["counted"] += item["count"]
            entry["cells"].add(item["cell"])
            counted.append(item)

    lines = list(arguments.header)
    lines.append(f"{'own markers':<16} {len(arguments.alone)} macros run alone; markers that a macro gives alone, "
                 "in the same cell and place, are its own and not counted")
    lines.append(f"{'rules':<16} {len(rules)} in the report")
    lines.append("")
    lines.append(f"{'rule':<24}{'counted':>10}{'own':>8}  cells of the counted markers")
    for rule in sorted(table):
        entry = table[rule]
        lines.append(f"{rule:<24}{entry['counted']:>10}{entry['own']:>8}  {' '.join(sorted(entry['cells'])) or '-'}")
    lines.append("")
    lines.append(f"Counted markers: {sum(item['count'] for item in counted)}, the first {LISTED} listed "
                 "(place in the cell's own coordinates)")
    for item in counted[:LISTED]:
        lines.append(f"  {item['rule']:<22}{item['cell']:<32}{bounds(item['geometry'])}")
    with open(arguments.summary, "w") as output:
        output.write("\n".join(lines) + "\n")

    failing = [f"{rule} {entry['counted']}" for rule, entry in sorted(table.items()) if entry["counted"]]
    mine = sum(entry["own"] for entry in table.values())
    if failing:
        print("DRC FLAT FAIL: counted markers " + ", ".join(failing) + f" ({mine} of the kit's macros' own)")
        return 1
    print(f"DRC FLAT PASS: {len(rules)} rules, no counted marker ({mine} of the kit's macros' own)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
