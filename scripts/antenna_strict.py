#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py   Rule counts and ratios of an antenna report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Tag that holds the cumulative ratio of each ratio rule, by layer
METAL_TAGS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_TAGS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}

VALUE = re.compile(r"^\[#(\w+)\] (?:float|int|double): (\S+)$")
LIMIT = re.compile(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$")
WORST_LISTED = 20


class ReportError(Exception):
    pass


def ratio_tag(rule):
    prefix, _, layer = rule.partition("_")
    if prefix in ("Ant.b", "Ant.e"):
        return METAL_TAGS.get(layer)
    if prefix in ("Ant.d", "Ant.f"):
        return VIA_TAGS.get(layer)
    return None


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------

def read_report(path):
    limits = {}
    items = []
    try:
        for _, element in ElementTree.iterparse(path):
            if element.tag == "categories":
                for category in element.findall("category"):
                    name = category.findtext("name")
                    match = LIMIT.search(category.findtext("description") or "")
                    limits[name] = float(match.group(1)) if match else None
            elif element.tag == "item":
                items.append(read_item(element))
                element.clear()
    except ElementTree.ParseError as error:
        raise ReportError(f"{path} is not a report database ({error})")
    if not limits:
        raise ReportError(f"{path} holds no rule categories")
    return limits, items


def read_item(element):
    rule = (element.findtext("category") or "").strip("'")
    values = {}
    geometry = ""
    for value in element.iter("value"):
        text = (value.text or "").strip()
        match = VALUE.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif not geometry:
            geometry = text
    return {
        "rule":     rule,
        "cell":     element.findtext("cell") or "",
        "count":    int(element.findtext("multiplicity") or 1),
        "values":   values,
        "geometry": geometry,
    }


# ----------------------------------------------------------------------------
# Rule table
# ----------------------------------------------------------------------------

# Only rules with a limit of 200 get the allowance, so every item of a via
# rule fails.
def allowed_ratio(limit, allowance):
    if limit == 200.0:
        return allowance
    return limit


def judge(limits, items, allowance):
    rules = {}
    gates = {}
    for item in items:
        rule = item["rule"]
        if rule not in limits:
            raise ReportError(f"item of unknown rule {rule!r}")
        entry = rules.setdefault(rule, {"items": 0, "above": 0, "worst": None, "readable": True})
        entry["items"] += item["count"]

        tag = ratio_tag(rule)
        limit = limits[rule]
        if tag is None or limit is None:
            entry["readable"] = False
            entry["above"] += item["count"]
            continue
        if tag not in item["values"]:
            raise ReportError(f"item of {rule} in {item['cell']} has no {tag} value")

        ratio = item["values"][tag]
        if entry["worst"] is None or ratio > entry["worst"]:
            entry["worst"] = ratio
        if ratio > allowed_ratio(limit, allowance):
            entry["above"] += item["count"]
            gate = (item["cell"], item["geometry"])
            if gate not in gates:
                gates[gate] = {"rule": rule, "ratio": ratio, "item": item}
            gates[gate]["ratio"] = max(ratio, gates[gate]["ratio"])

    worst = sorted(gates.values(), key=lambda gate: -gate["ratio"])
    return rules, worst


def bounds(geometry):
    numbers = [float(text) for text in re.findall(r"-?[0-9.]+", geometry.partition(":")[2])]
    if len(numbers) < 4:
        return geometry
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({min(xs):.2f} {min(ys):.2f}) ({max(xs):.2f} {max(ys):.2f})"


def write_summary(path, header, limits, rules, worst, allowance):
    lines = list(header)
    lines.append(f"{'allowance':<16} ratio {allowance:g} on rules with a limit of 200, the limit on others")
    lines.append("")
    lines.append(f"{'rule':<18}{'limit':>10}{'items':>10}{'above':>10}{'worst ratio':>14}")
    for rule in limits:
        entry = rules.get(rule, {"items": 0, "above": 0, "worst": None, "readable": True})
        if not entry["readable"]:
            ratio = "not reported"
        elif entry["worst"] is None:
            ratio = "-"
        else:
            ratio = f"{entry['worst']:.2f}"
        limit = "-" if limits[rule] is None else f"{limits[rule]:g}"
        lines.append(f"{rule:<18}{limit:>10}{entry['items']:>10}{entry['above']:>10}{ratio:>14}")

    lines.append("")
    lines.append(f"Gates above the allowance: {len(worst)}, the worst {WORST_LISTED} listed with the first rule")
    lines.append("that each one breaks and its highest ratio.")
    for gate in worst[:WORST_LISTED]:
        item = gate["item"]
        lines.append(f"  {gate['rule']:<18}{gate['ratio']:>10.2f}  {item['cell']:<28} {bounds(item['geometry'])}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("summary")
    parser.add_argument("--allowance", type=float, default=220.0)
    parser.add_argument("--header", action="append", default=[])
    arguments = parser.parse_args()

    try:
        limits, items = read_report(arguments.report)
        rules, worst = judge(limits, items, arguments.allowance)
    except (OSError, ValueError, ReportError) as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        return 1

    write_summary(arguments.summary, arguments.header, limits, rules, worst, arguments.allowance)

    failing = []
    for rule in limits:
        if rule not in rules:
            continue
        entry = rules[rule]
        if entry["above"] == 0:
            continue
        if entry["readable"]:
            failing.append(f"{rule} {entry['above']} above the allowance (worst {entry['worst']:.2f})")
        else:
            failing.append(f"{rule} {entry['above']} items, ratio not reported")
    if failing:
        print("ANTENNA STRICT FAIL: " + ", ".join(failing))
        return 1
    total = sum(entry["items"] for entry in rules.values())
    print(f"ANTENNA STRICT PASS: {total} items, none above the allowance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
