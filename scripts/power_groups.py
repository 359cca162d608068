#!/usr/bin/env python3
# ============================================================================
# power_groups.py   Cell count, area and power by cell class
# ============================================================================

"""Group the sign-off power table and the final database by cell class.

The classes are taken in this order, and the first that matches wins:

spares         every instance named spare_*, ties and flops included
physical       masters of class CORE SPACER (fill and decap cells)
SRAMs          RM_IHPSG13_* macros
tiles          bf_tile instances, with the area of the tile outline
diodes         sg13g2_antennanp
clock gates    sg13g2_lgcp_* and sg13g2_slgcp_*
flops          sg13g2_dfrbp*, sg13g2_sdfrbp*, sg13g2_sdfbbp*
clock tree     sg13g2_buf_* and sg13g2_inv_* that drive a net of sig type
               CLOCK or hang on one with no output net (the tree builder's
               balance loads), and at the top the root, trunk, hub, wire,
               tap and pad buffers of flow/bf_top/clock_tree.tcl
buffers        the other sg13g2_buf_*
delay cells    sg13g2_dlygate*
ties           sg13g2_tiehi, sg13g2_tielo
logic          the combinational gates of the kit, inverters included

A cell that none of these takes is an error. Latches and bus holders have
no class, since neither is used.

Sign-off's placed_cells and cell_area_um2 hold every standard cell but the
physical ones, diodes included. Its macro_area_um2 holds the SRAMs and the
tile outlines. The decap cells carry leakage in the power table, and
power_mw counts it, so the physical row keeps its power. The power table of the top carries each tile as one row
without power, and sign-off counts each tile with the total of the tile's
own table, so the tiles' row does the same. Rows inside a tile (named
u_tile0/... or u_tile0.... and absent from the top database) are summed
into the tiles' row instead when a flat table holds them.

Usage: power_groups.py LEVEL BUILD [--output DIR] [--table TSV]
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PERCENT = 0.5
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = ["flops", "clock tree", "clock gates", "logic", "buffers", "delay cells", "ties",
           "diodes", "spares", "SRAMs", "tiles", "physical"]
MACRO_CLASSES = {"SRAMs", "tiles"}

TOP_CLOCK = re.compile(r"^(clk|reg_clk)_(root|trunk_\d+|hub_\d+|.+_(wire_\d+|tap|pad_\d+))$")
LOGIC = re.compile(r"^sg13g2_(a\d+oi?|o\d+ai|and\d|or\d|nand\d+b?|nor\d+b?|xor2|xnor2|"
                   r"inv|mux[24]|ebufn|einvn)_\d+$")


class Failure(Exception):
    pass


def classify(name, master, kind, role):
    if name.startswith("spare_"):
        return "spares"
    if kind.startswith("CORE_SPACER"):
        return "physical"
    if master.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if master == "bf_tile":
        return "tiles"
    if master.startswith("sg13g2_antennanp"):
        return "diodes"
    if re.match(r"^sg13g2_s?lgcp_", master):
        return "clock gates"
    if re.match(r"^sg13g2_(dfrbp|sdfrbp|sdfbbp)", master):
        return "flops"
    if re.match(r"^sg13g2_(buf|inv)_", master) and (role != "-" or TOP_CLOCK.match(name)):
        return "clock tree"
    if master.startswith("sg13g2_buf_"):
        return "buffers"
    if master.startswith("sg13g2_dlygate"):
        return "delay cells"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if LOGIC.match(master):
        return "logic"
    return None


def need(path, what):
    if not path.is_file():
        raise Failure(f"missing {what} {path}")
    return path


# ============================================================================
# Inputs
# ============================================================================

def read_table(path):
    rows = {}
    with need(path, "power table").open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"unparsed line 1 of {path}: header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                power = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in power):
                    raise ValueError
            except ValueError:
                raise Failure(f"unparsed line {number} of {path}: {line.rstrip()}") from None
            if fields[0] in rows:
                raise Failure(f"instance {fields[0]} twice in {path}, line {number}")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise Failure(f"no rows in {path}")
    return rows


def read_database(path, threads):
    need(path, "database")
    script = Path(__file__).with_name("power_groups.tcl")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "instances.txt"
        env = dict(os.environ, POWER_GROUPS_DB=str(path), POWER_GROUPS_OUT=str(out))
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
                             env=env, capture_output=True, text=True)
        lines = out.read_text().splitlines() if out.is_file() else []
    if run.returncode != 0 or not lines or not lines[-1].startswith("end\t"):
        sys.stderr.write(run.stdout + run.stderr)
        raise Failure(f"openroad did not list the instances of {path}")

    # The power table leaves out the escapes of the database names.
    instances = {}
    for line in lines[:-1]:
        name, master, kind, area, role = line.split("\t")
        instances[name.replace("\\", "")] = (master, kind, float(area), role)
    if len(instances) != int(lines[-1].split("\t")[1]):
        raise Failure(f"instance names of {path} are not unique once unescaped")
    return instances


# ============================================================================
# Grouping
# ============================================================================

def group(level, build, table_path, threads):
    report = json.loads(need(build / "signoff" / level / "report.json", "sign-off report").read_text())
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "placed_cells", "cell_area_um2") if name not in figures]
    if missing:
        raise Failure(f"no {', '.join(missing)} in the sign-off report of {level}")
    table = read_table(table_path)
    database = build / "flow" / level / "results" / "ihp-sg13g2" / level / "base" / "6_final.odb"
    instances = read_database(database, threads)

    groups = {name: {"cells": 0, "area": 0.0, "power": [0.0, 0.0, 0.0, 0.0]} for name in CLASSES}
    tiles = [name for name, entry in instances.items() if entry[0] == "bf_tile"]
    inside = {tile: [0.0, 0.0, 0.0, 0.0] for tile in tiles}
    inside_rows = 0

    for name, (cell, power) in table.items():
        if name in instances:
            continue
        tile = next((tile for tile in tiles if re.match(re.escape(tile) + r"[/.]", name)), None)
        if tile is None:
            raise Failure(f"instance {name} ({cell}) of {table_path} is not in {database}")
        inside[tile] = [total + value for total, value in zip(inside[tile], power)]
        inside_rows += 1

    for name, (master, kind, area, role) in instances.items():
        if name not in table:
            raise Failure(f"instance {name} ({master}) of {database} has no row in {table_path}")
        cell, power = table[name]
        if cell != master:
            raise Failure(f"instance {name} is {master} in {database} and {cell} in {table_path}")
        label = classify(name, master, kind, role)
        if label is None:
            raise Failure(f"no class takes {master} (instance {name})")
        entry = groups[label]
        entry["cells"] += 1
        entry["area"] += area
        entry["power"] = [total + value for total, value in zip(entry["power"], power)]

    # Tiles
    tile_source = None
    if tiles and inside_rows:
        tile_source = f"the sum of the {inside_rows} rows inside the tiles in {table_path}"
        for tile in tiles:
            groups["tiles"]["power"] = [a + b for a, b in zip(groups["tiles"]["power"], inside[tile])]
    elif tiles:
        if any(groups["tiles"]["power"]):
            raise Failure(f"the bf_tile rows of {table_path} carry power, which the tile's own table would count twice")
        tile_table = build / "signoff" / "bf_tile" / "power" / "instances.tsv"
        tile_power = [sum(column) for column in zip(*(power for _, power in read_table(tile_table).values()))]
        groups["tiles"]["power"] = [len(tiles) * value for value in tile_power]
        tile_source = f"{len(tiles)} times the total of {tile_table}"

    return figures, groups, tile_source


# ============================================================================
# Reconciliation
# ============================================================================

def reconcile(figures, groups):
    cell_rows = [name for name in CLASSES if name not in MACRO_CLASSES and name != "physical"]
    checks = [
        ("power_mw", sum(groups[name]["power"][3] for name in CLASSES) * 1e3, figures["power_mw"]),
        ("placed_cells", sum(groups[name]["cells"] for name in cell_rows), figures["placed_cells"]),
        ("cell_area_um2", sum(groups[name]["area"] for name in cell_rows), figures["cell_area_um2"]),
    ]

    # Sign-off's clock power holds the level's own clock network, gates
    # included, and none of the tiles' trees.
    if "clock_power_mw" in figures:
        clock = (groups["clock tree"]["power"][3] + groups["clock gates"]["power"][3]) * 1e3
        checks.append(("clock_power_mw", clock, figures["clock_power_mw"]))
    macro_area = sum(groups[name]["area"] for name in MACRO_CLASSES)
    if macro_area or figures.get("macro_area_um2"):
        checks.append(("macro_area_um2", macro_area, figures.get("macro_area_um2", 0.0)))

    results = []
    for figure, grouped, signed in checks:
        difference = grouped - signed
        percent = 100.0 * difference / signed if signed else (0.0 if grouped == 0 else math.inf)
        results.append((figure, grouped, signed, difference, percent))
    return results


# ============================================================================
# Output
# ============================================================================

def simple_table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if side == "r" else str(value).ljust(width)
                 for value, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_outputs(level, output, figures, groups, tile_source, results):
    shown = [name for name in CLASSES if name not in MACRO_CLASSES or groups[name]["cells"]]
    total_power = sum(groups[name]["power"][3] for name in CLASSES)
    total_area = sum(groups[name]["area"] for name in CLASSES)

    def counted(name):
        if name == "physical":
            return "none"
        return "macro_area_um2" if name in MACRO_CLASSES else "cell_area_um2"

    rows = []
    for name in shown:
        entry = groups[name]
        share = 100.0 * entry["power"][3] / total_power if total_power else 0.0
        rows.append([name, f"{entry['cells']:,}", f"{entry['area']:,.1f}", f"{entry['power'][3] * 1e3:.4f}",
                     f"{share:.2f}", f"{entry['power'][2] * 1e3:.5f}", counted(name)])
    rows.append(["total", f"{sum(groups[name]['cells'] for name in shown):,}", f"{total_area:,.1f}",
                 f"{total_power * 1e3:.4f}", "100.00", f"{sum(groups[name]['power'][2] for name in shown) * 1e3:.5f}", ""])
    header = ["Class", "Cells", "Area (um2)", "Power (mW)", "Power (%)", "Leakage (mW)", "Sign-off area"]
    align = ["l", "r", "r", "r", "r", "r", "l"]

    checks = []
    for figure, grouped, signed, difference, percent in results:
        digits = 0 if figure == "placed_cells" else 4
        values = [f"{value:,.{digits}f}" for value in (grouped, signed)]
        difference = 0.0 if round(difference, digits) == 0 else difference
        percent = 0.0 if round(percent, 4) == 0 else percent
        checks.append([figure, *values, f"{difference:+,.{digits}f}", f"{percent:+.4f}"])

    title = f"Power and area by cell class, {level}"
    text = [title, "=" * len(title), "",
            "The following table gives each class of the final database with the power of",
            f"the sign-off table ({figures['power_mw']:.3f} mW on the sign-off workload).", ""]
    text += simple_table(header, rows, align)
    if tile_source:
        text += ["", f"The power of the tiles is {tile_source}."]
    text += ["", "The following table sets the sums of the classes against sign-off's figures.", ""]
    text += simple_table(["Figure", "Classes", "Sign-off", "Difference", "Difference (%)"], checks,
                         ["l", "r", "r", "r", "r"])

    output.mkdir(parents=True, exist_ok=True)
    (output / f"{level}.rst").write_text("\n".join(text) + "\n")

    with (output / f"{level}.tsv").open("w") as tsv:
        tsv.write("class\tcells\tarea_um2\tpower_mw\tinternal_mw\tswitching_mw\tleakage_mw\tin_signoff\n")
        for name in shown:
            entry = groups[name]
            power = "\t".join(f"{value * 1e3:.6f}" for value in [entry["power"][3]] + entry["power"][:3])
            tsv.write(f"{name}\t{entry['cells']}\t{entry['area']:.4f}\t{power}\t{counted(name)}\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Cell count, area and power by cell class")
    parser.add_argument("level", choices=["bf_tile", "bf_top"])
    parser.add_argument("build", type=Path)
    parser.add_argument("--output", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    output = arguments.output or build / "power_groups"
    table = arguments.table or build / "signoff" / arguments.level / "power" / "instances.tsv"

    try:
        figures, groups, tile_source = group(arguments.level, build, table, arguments.threads)
    except (Failure, json.JSONDecodeError) as error:
        print(f"POWER GROUPS FAIL: {error}")
        return 1

    results = reconcile(figures, groups)
    print("\n".join(write_outputs(arguments.level, output, figures, groups, tile_source, results)))

    over = [f"{figure} {percent:+.3f}%" for figure, _, _, _, percent in results if abs(percent) > LIMIT_PERCENT]
    if over:
        print(f"POWER GROUPS FAIL: {arguments.level} differs from sign-off by more than {LIMIT_PERCENT}%: "
              + ", ".join(over))
        return 1
    print(f"POWER GROUPS PASS: {arguments.level}, every figure within {LIMIT_PERCENT}% of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
