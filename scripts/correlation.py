#!/usr/bin/env python3
# ============================================================================
# correlation.py   Correlation tables of the flow against sign-off
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

PERCENTILES = (50, 90, 95, 99, 100)
LOADED_SHARE = 0.30
NEAR_SLACK_NS = 1.5
LEAST_MATCHED = 0.90
FIGURE_TOLERANCE_NS = 0.002
SETUP_ROLES = {"setup", "output setup"}
HOLD_ROLES = {"hold", "output hold"}


class CorrelationError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_tsv(path, columns):
    if not path.is_file():
        raise CorrelationError(f"missing {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            raise CorrelationError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        raise CorrelationError(f"{path} holds no rows")
    return rows


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CorrelationError(f"{path}: cannot read {text!r} as a number") from None


def read_nets(path):
    columns = ["net", "type", "driver", "fanout", "cap_pin", "cap_ff", "cap_limit_ff",
               "slew_pin", "slew_ns", "slew_limit_ns", "span_um", "top_layer_share"]
    nets = {}
    for row in read_tsv(path, columns):
        for key in ("cap_ff", "cap_limit_ff", "slew_ns", "slew_limit_ns", "span_um", "top_layer_share"):
            row[key] = number(row[key], path)
        row["fanout"] = int(row["fanout"])
        nets[row["net"]] = row
    return nets


def read_endpoints(path, side):
    slacks = {}
    for row in read_tsv(path, ["side", "role", "pin", "slack_ns"]):
        if row["side"] != side:
            continue
        key = (row["pin"], row["role"])
        slack = number(row["slack_ns"], path)
        slacks[key] = min(slack, slacks.get(key, math.inf))
    return slacks


def read_worst(path):
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ("max", "min"):
            raise CorrelationError(f"{path}: cannot read line {line!r}")
        worst[fields[0]] = number(fields[1], path)
    return worst


# Sign-off's own table of one mode and corner: one slack line for each
# endpoint and path group, closed by an end line.
def read_signoff_table(path, side):
    if not path.is_file():
        raise CorrelationError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CorrelationError(f"{path} does not end with its end line")
    slacks = {}
    worst = None
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CorrelationError(f"{path}: cannot read line {line!r}")
            if fields[1] != side:
                continue
            key = (fields[5], fields[2])
            slacks[key] = min(number(fields[4], path), slacks.get(key, math.inf))
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = number(fields[2], path)
    if not slacks or worst is None:
        raise CorrelationError(f"{path} holds no {side} slacks")
    return slacks, worst


def read_json(path):
    if not path.is_file():
        raise CorrelationError(f"missing {path}")
    return json.loads(path.read_text())


# Total wire capacitance of each net in fF, by the timer's names
def spef_wires(path):
    if not path.is_file():
        raise CorrelationError(f"missing {path}")
    names = {}
    wires = {}
    scale = None
    section = None
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] != "PF":
                    raise CorrelationError(f"{path}: cannot read {line.strip()!r}")
                scale = 1000 * float(fields[1])
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    raise CorrelationError(f"{path}: cannot read {line.strip()!r}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                wires[name] = scale * float(fields[2])
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    raise CorrelationError(f"{path}: cannot read {line.strip()!r}")
                names[fields[0]] = fields[1]
    if not wires:
        raise CorrelationError(f"{path} holds no nets")
    return wires, scale


def eco_instances(path):
    if path is None:
        return set()
    names = set()
    for line in path.read_text(errors="replace").splitlines():
        found = re.match(r"eco: (\S+?)(/\S+)? \(sg13g2_\w+\)", line)
        if found:
            names.add(found.group(1).replace("\\", ""))
    return names


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(values):
    if not values:
        return None
    return {share: percentile(values, share) for share in PERCENTILES}


def margin_for_ratio(ratio):
    return max(0.0, 100 * (1 - 1 / ratio))


def label(share):
    return "max" if share == 100 else f"p{share}"


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def correlate(arguments):
    output = Path(arguments.output)
    level = arguments.level
    flow_nets = read_nets(output / "nets_flow.tsv")
    signoff_nets = read_nets(output / "nets_signoff.tsv")
    flow_worst = read_worst(output / "worst_flow.tsv")
    signoff_worst = read_worst(output / "worst_signoff.tsv")
    metrics = read_json(Path(arguments.flow_metrics))
    report = read_json(Path(arguments.report))
    eco = eco_instances(Path(arguments.eco_log) if arguments.eco_log else None)

    # The routed layout before the ECO, extracted by the ECO at nominal RC,
    # is brought to sign-off's slow scale.
    routed = None
    if arguments.routed_spef:
        signoff_wires, signoff_scale = spef_wires(Path(arguments.signoff_spef))
        nominal_wires, nominal_scale = spef_wires(Path(arguments.routed_spef))
        routed = {name: value * signoff_scale / nominal_scale for name, value in nominal_wires.items()}

    # Views against their recorded figures
    figures = report.get("figures", {})
    recorded = {
        "flow setup": (flow_worst["max"], metrics.get("globalroute__timing__setup__ws")),
        "flow hold": (flow_worst["min"], metrics.get("globalroute__timing__hold__ws")),
        "sign-off setup": (signoff_worst["max"], figures.get("setup_slack_func_slow_1p08V_125C_ns")),
    }
    # A flow view with other layer parasitics than the run's own cannot
    # match the run's figures.
    if arguments.other_rc:
        del recorded["flow setup"], recorded["flow hold"]
    for name, (measured, expected) in recorded.items():
        if expected is None:
            raise CorrelationError(f"no recorded figure for the {name} slack")
        if abs(measured - expected) > FIGURE_TOLERANCE_NS:
            raise CorrelationError(f"{name} slack {measured:.4f} ns, recorded {expected:.4f} ns")

    setup_table, setup_worst = read_signoff_table(Path(arguments.slow_table), "max")
    hold_table, hold_worst = read_signoff_table(Path(arguments.fast_table), "min")
    own_setup = read_endpoints(output / "endpoints_signoff.tsv", "max")
    apart = [abs(own_setup[key] - slack) for key, slack in setup_table.items() if key in own_setup]
    if len(apart) < LEAST_MATCHED * len(setup_table):
        raise CorrelationError(f"the sign-off view times {len(apart)} of sign-off's {len(setup_table)} endpoints")
    session_apart = max(apart)
    if session_apart > FIGURE_TOLERANCE_NS:
        raise CorrelationError(f"the sign-off view's setup slacks differ from sign-off's by up to {session_apart:.4f} ns")

    # Nets
    matched = sorted(set(flow_nets) & set(signoff_nets))
    share = len(matched) / len(signoff_nets)
    if share < LEAST_MATCHED:
        raise CorrelationError(f"{len(matched)} of {len(signoff_nets)} sign-off nets matched ({100 * share:.1f}%)")

    net_rows = []
    ratios = {"cap": [], "slew": []}
    loaded = {"cap": [], "slew": []}
    for name in matched:
        flow, signoff = flow_nets[name], signoff_nets[name]
        row = {"net": name, "type": signoff["type"],
               "driver_flow": flow["driver"], "driver_signoff": signoff["driver"],
               "fanout_flow": flow["fanout"], "fanout_signoff": signoff["fanout"],
               "span_flow": flow["span_um"], "span_signoff": signoff["span_um"],
               "top_layer_share": flow["top_layer_share"]}
        notes = []
        if flow["driver"] != signoff["driver"]:
            notes.append("driver resized")
        if flow["fanout"] != signoff["fanout"]:
            notes.append("loads changed")
        if signoff["span_um"] > 1.2 * flow["span_um"] + 10:
            notes.append("pins spread")
        driver_pin = signoff["cap_pin"] if signoff["cap_pin"] != "-" else signoff["slew_pin"]
        if driver_pin != "-" and driver_pin.rpartition("/")[0] in eco:
            notes.append("named by the ECO")
        row["note"] = ", ".join(notes) or "-"
        row["cap_routed"] = None
        if routed is not None and name in routed and name in signoff_wires and signoff["cap_ff"] is not None \
                and flow["fanout"] == signoff["fanout"]:
            row["cap_routed"] = signoff["cap_ff"] - signoff_wires[name] + routed[name]
        for kind, value, limit in (("cap", "cap_ff", "cap_limit_ff"), ("slew", "slew_ns", "slew_limit_ns")):
            row[f"{kind}_flow"] = flow[value]
            row[f"{kind}_signoff"] = signoff[value]
            row[f"{kind}_limit"] = signoff[limit]
            row[f"{kind}_ratio"] = None
            if None in (flow[value], signoff[value], signoff[limit]) or flow[value] <= 0:
                continue
            row[f"{kind}_ratio"] = signoff[value] / flow[value]
            if signoff[value] > LOADED_SHARE * signoff[limit]:
                ratios[kind].append(row[f"{kind}_ratio"])
                loaded[kind].append(row)
        net_rows.append(row)

    columns = ["net", "type", "driver_flow", "driver_signoff", "fanout_flow", "fanout_signoff", "span_flow", "span_signoff", "top_layer_share",
               "cap_flow", "cap_routed", "cap_signoff", "cap_limit", "cap_ratio",
               "slew_flow", "slew_signoff", "slew_limit", "slew_ratio", "note"]
    with (output / "nets.tsv").open("w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in net_rows:
            handle.write("\t".join("-" if row[key] is None else
                                   (f"{row[key]:.5g}" if isinstance(row[key], float) else str(row[key]))
                                   for key in columns) + "\n")

    # Endpoints
    flow_setup = read_endpoints(output / "endpoints_flow.tsv", "max")
    flow_hold = read_endpoints(output / "endpoints_flow.tsv", "min")
    endpoint_rows = []
    deltas = {"setup": [], "hold": []}
    counts = {}
    for check, flow, signoff, roles in (("setup", flow_setup, setup_table, SETUP_ROLES),
                                        ("hold", flow_hold, hold_table, HOLD_ROLES)):
        ends = [key for key in signoff if key[1] in roles]
        found = [key for key in ends if key in flow]
        counts[check] = (len(found), len(ends))
        if len(found) < LEAST_MATCHED * len(ends):
            raise CorrelationError(f"{len(found)} of {len(ends)} sign-off {check} endpoints matched")
        for key in found:
            delta = flow[key] - signoff[key]
            endpoint_rows.append((check, key[1], key[0], flow[key], signoff[key], delta))
            if signoff[key] < NEAR_SLACK_NS:
                deltas[check].append(delta)
    with (output / "endpoints.tsv").open("w") as handle:
        handle.write("check\trole\tpin\tflow_ns\tsignoff_ns\tflow_minus_signoff_ns\n")
        for row in endpoint_rows:
            handle.write("\t".join(row[:3]) + "".join(f"\t{value:.4f}" for value in row[3:]) + "\n")

    stages = None
    if routed is not None:
        pairs = [row for row in loaded["cap"] if row["cap_routed"]]
        stages = {"nets": len(pairs),
                  "estimate": distribution([row["cap_routed"] / row["cap_flow"] for row in pairs]),
                  "eco": distribution([row["cap_signoff"] / row["cap_routed"] for row in pairs])}

    # Nets routed mostly on the top layer at global route against the rest
    layers = {}
    for kind in ("cap", "slew"):
        upper = [row[f"{kind}_ratio"] for row in loaded[kind] if (row["top_layer_share"] or 0) > 0.5]
        lower = [row[f"{kind}_ratio"] for row in loaded[kind] if (row["top_layer_share"] or 0) <= 0.5]
        layers[kind] = {"upper": (len(upper), distribution(upper)), "lower": (len(lower), distribution(lower))}

    summary = {
        "level": level, "matched": len(matched), "signoff_nets": len(signoff_nets),
        "flow_nets": len(flow_nets), "counts": counts, "loaded": {k: len(v) for k, v in ratios.items()},
        "ratios": {k: distribution(v) for k, v in ratios.items()},
        "deltas": {k: distribution(v) for k, v in deltas.items()},
        "near": {k: len(v) for k, v in deltas.items()},
        "worst": {"flow": flow_worst, "signoff": signoff_worst, "signoff_hold": hold_worst},
        "session_apart": session_apart, "stages": stages, "layers": layers,
        "top_layer": arguments.top_layer,
    }
    (output / "summary.json").write_text(json.dumps(summary, indent=2, default=str) + "\n")
    write_summary(output / "summary.rst", summary, loaded, arguments)
    print(f"correlation: {level}, {len(matched)} of {len(signoff_nets)} nets matched, summary in {output / 'summary.rst'}")


def ratio_rows(values):
    return [[label(share), f"{values[share]:.3f}", f"{margin_for_ratio(values[share]):.0f}"] for share in PERCENTILES]


def outliers(rows, kind, routed, count=10):
    ordered = sorted(rows, key=lambda row: row[f"{kind}_ratio"], reverse=True)[:count]
    unit, scale = ("fF", 1) if kind == "cap" else ("ps", 1000)
    header = ["Net", "Driver", "Flow"] + (["Routed"] if routed else []) + \
        ["Sign-off", "Limit", "Ratio", "Span", "Note"]
    result = []
    for row in ordered:
        driver = row["driver_signoff"] if row["driver_flow"] == row["driver_signoff"] else \
            f"{row['driver_flow']} to {row['driver_signoff']}"
        line = [row["net"], driver, f"{scale * row[f'{kind}_flow']:.0f}"]
        if routed:
            line.append("-" if row["cap_routed"] is None else f"{row['cap_routed']:.0f}")
        line += [f"{scale * row[f'{kind}_signoff']:.0f}", f"{scale * row[f'{kind}_limit']:.0f}",
                 f"{row[f'{kind}_ratio']:.2f}", f"{row['span_signoff']:.0f}", row["note"]]
        result.append(line)
    return unit, header, result


def write_summary(path, summary, loaded, arguments):
    level = summary["level"]
    worst = summary["worst"]
    setup_found, setup_ends = summary["counts"]["setup"]
    hold_found, hold_ends = summary["counts"]["hold"]
    text = [heading(f"{level} flow and sign-off correlation", "="), ""]

    text += [heading("1. Views", "-"), "",
             f"The flow view is the global-routed database of {level} (5_1_grt.odb) in the session that the "
             "flow's global route stage opens: both corners, the stage's SDC, the platform's layer RC and "
             "parasitics estimated from the global routes. The sign-off view is sign-off's final database "
             "with its slow SPEF, its slow Liberty and its constraints as read (func mode). Hold is taken "
             "from sign-off's table of the fast corner. The worst slacks of both views match the recorded "
             f"figures within {1000 * FIGURE_TOLERANCE_NS:.0f} ps, and the sign-off view's setup slack at "
             f"every endpoint differs from sign-off's table by {1000 * summary['session_apart']:.2f} ps at most.", "",
             "The worst slacks of the two views are listed below.", "",
             table(["View", "Setup (ns)", "Hold (ns)"],
                   [["flow, global route", f"{worst['flow']['max']:+.3f}", f"{worst['flow']['min']:+.3f}"],
                    ["sign-off", f"{worst['signoff']['max']:+.3f}", f"{worst['signoff_hold']:+.3f}"]]), ""]

    text += [heading("2. Matching", "-"), "",
             "Nets are matched by name, endpoints by pin and check. Nets and endpoints that the ECO or the "
             "finish stage added after global route have no flow figure.", "",
             "The matched counts follow.", "",
             table(["Item", "Matched", "Sign-off", "Share"],
                   [["nets with a limit", summary["matched"], summary["signoff_nets"],
                     f"{100 * summary['matched'] / summary['signoff_nets']:.1f}%"],
                    ["setup endpoints", setup_found, setup_ends, f"{100 * setup_found / setup_ends:.1f}%"],
                    ["hold endpoints", hold_found, hold_ends, f"{100 * hold_found / hold_ends:.1f}%"]]), ""]

    section = 3
    for kind, title in (("cap", "Capacitance"), ("slew", "Slew")):
        values = summary["ratios"][kind]
        text += [heading(f"{section}. {title}", "-"), ""]
        if values is None:
            text += [f"No matched net is above {100 * LOADED_SHARE:.0f}% of its {title.lower()} limit at sign-off.", ""]
        else:
            text += [f"The ratio of sign-off's {title.lower()} to the flow's is taken over the "
                     f"{summary['loaded'][kind]} matched nets above {100 * LOADED_SHARE:.0f}% of their limit "
                     "at sign-off. The margin is the share of the limit that the flow's repair must keep free "
                     "for a net at that ratio to stay within its limit at sign-off.", "",
                     f"The distribution of the {title.lower()} ratio is given below.", "",
                     table(["Percentile", "Sign-off / flow", "Margin (%)"], ratio_rows(values)), ""]
            routed = kind == "cap" and summary["stages"] is not None
            unit, header, rows = outliers(loaded[kind], kind, routed)
            text += [f"The nets with the largest ratios are listed below (values in {unit}, span of the pins at "
                     "sign-off in um)." + (" Routed is the capacitance of the routed layout before the ECO."
                                           if routed else ""), "",
                     table(header, rows), ""]
        upper_count, upper = summary["layers"][kind]["upper"]
        lower_count, lower = summary["layers"][kind]["lower"]
        if upper and lower:
            text += [f"The loaded nets split by the share of their global route on {summary['top_layer']}, the "
                     f"level's top routing layer: {upper_count} nets run more than half of it there and "
                     f"{lower_count} do not.", "",
                     f"The {title.lower()} ratio of both groups is given below.", "",
                     table(["Percentile", f"Mostly {summary['top_layer']}", "Other nets"],
                           [[label(share), f"{upper[share]:.3f}", f"{lower[share]:.3f}"] for share in PERCENTILES]),
                     ""]
        if kind == "cap" and summary["stages"] is not None:
            stages = summary["stages"]
            text += [f"The ratio splits at the routed layout before the ECO, whose wires the ECO extracted at "
                     f"nominal RC (scaled here to sign-off's slow corner). Over the {stages['nets']} loaded nets "
                     "whose loads did not change, the first column is the routed layout against the flow's "
                     "estimate and the second is sign-off against the routed layout.", "",
                     "The distribution of both steps is given below.", "",
                     table(["Percentile", "Routed / flow", "Sign-off / routed"],
                           [[label(share), f"{stages['estimate'][share]:.3f}", f"{stages['eco'][share]:.3f}"]
                            for share in PERCENTILES]), ""]
        section += 1

    for check, corner in (("setup", "slow"), ("hold", "fast")):
        values = summary["deltas"][check]
        text += [heading(f"{section}. {check.capitalize()} slack", "-"), ""]
        if values is None:
            text += [f"No matched endpoint has a sign-off {check} slack under {NEAR_SLACK_NS} ns.", ""]
        else:
            text += [f"The difference is the flow's {check} slack at the {corner} corner less sign-off's, over "
                     f"the {summary['near'][check]} matched endpoints with a sign-off slack under "
                     f"{NEAR_SLACK_NS} ns. A positive difference is a flow that reads the endpoint as better "
                     "than sign-off does.", "",
                     f"The distribution of the {check} difference is given below.", "",
                     table(["Percentile", "Flow - sign-off (ns)"],
                           [[label(share), f"{values[share]:+.3f}"] for share in PERCENTILES]), ""]
        section += 1

    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Correlation tables of the flow against sign-off")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flow-metrics", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slow-table", required=True)
    parser.add_argument("--fast-table", required=True)
    parser.add_argument("--eco-log")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--other-rc", action="store_true",
                        help="the flow view uses other layer parasitics than the run did")
    parser.add_argument("--routed-spef")
    parser.add_argument("--signoff-spef")
    arguments = parser.parse_args()
    try:
        correlate(arguments)
    except CorrelationError as error:
        print(f"correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
