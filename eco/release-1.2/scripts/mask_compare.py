#!/usr/bin/env python3
# ============================================================================
# mask_compare.py   Layer XOR of two GDS files against an ECO list
# ============================================================================

import argparse
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Front-end layers of the kit. A metal-only ECO must leave every one of them
# as released, so none of them may be named in the ECO list.
BASE_LAYERS = [
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    "Activ", "GatPoly", "ThickGateOx", "PolyRes", "SalBlock", "Cont",
    "pSD", "nSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt",
    "NExtHV", "PExtHV", "INLDPWL",
    "BiWind", "BasPoly", "EmPoly", "EmWind", "EmWiHV", "EmWind3", "EmWiHV3",
    "ColWind", "ColOpen", "DeepCo", "Varicap",
    "FGEtch", "CtrGat", "FGImp",
]

BOX_SIZE = 1.0
BOX_STEP = 7.0


class CompareError(Exception):
    pass


# ============================================================================
# Kit layer table and ECO list
# ============================================================================

def layer_table_path():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_table(path):
    """Kit layer name of each GDS layer number, and the drawing datatypes."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer table {path} not readable ({error})")

    names = {}
    drawing = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer_name, _, purpose = name.partition(".")
        number, _, datatype = source.split("@")[0].partition("/")
        if not number.strip().isdigit() or not datatype.strip().isdigit():
            continue
        number = int(number)
        if names.setdefault(number, layer_name) != layer_name:
            raise CompareError(f"layer table {path} gives layer {number} two names, "
                               f"{names[number]} and {layer_name}")
        if purpose == "drawing":
            drawing[layer_name] = (number, int(datatype))

    if not names:
        raise CompareError(f"layer table {path} holds no layers")
    missing = [name for name in BASE_LAYERS if name not in drawing]
    if missing:
        raise CompareError(f"base layers not in the layer table {path}: {' '.join(missing)}")
    return names, drawing


def read_layer_list(path, known):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CompareError(f"layer list {path} not readable ({error.strerror})")

    listed = []
    for line in lines:
        name = line.split("#", 1)[0].strip()
        if name and name not in listed:
            listed.append(name)

    unknown = [name for name in listed if name not in known]
    if unknown:
        raise CompareError(f"layer list {path} names layers that the kit does not have: {' '.join(unknown)}")
    base = [name for name in listed if name in BASE_LAYERS]
    if base:
        raise CompareError(f"layer list {path} names base layers: {' '.join(base)}")
    return listed


# ============================================================================
# Layouts
# ============================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} not found")
    if not os.access(path, os.R_OK):
        raise CompareError(f"{path} not readable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} not readable ({str(error).splitlines()[0]})")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def layer_index(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    return index


# ============================================================================
# Comparison
# ============================================================================

def compare(arguments):
    start = time.monotonic()
    names, _ = read_layer_table(layer_table_path())
    listed = read_layer_list(arguments.layer_list, set(names.values()))
    old_layout, old_top = read_layout(arguments.old, arguments.top)
    new_layout, new_top = read_layout(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise CompareError(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")

    pairs = sorted({(info.layer, info.datatype)
                    for layout in (old_layout, new_layout)
                    for info in layout.layer_infos()})

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    shapes_seen = [0, 0]
    for number, datatype in pairs:
        old_index = layer_index(old_layout, number, datatype)
        new_index = layer_index(new_layout, number, datatype)
        polygons = 0
        area = 0.0

        # Layers that hold texts alone are skipped, since every deep region
        # takes some tenths of a second to set up.
        old_shapes = old_top.begin_shapes_rec(old_index)
        new_shapes = new_top.begin_shapes_rec(new_index)
        if not (db.Region(old_shapes).is_empty() and db.Region(new_shapes).is_empty()):
            old_region = db.Region(old_shapes, store)
            new_region = db.Region(new_shapes, store)
            difference = old_region ^ new_region
            polygons = difference.count()
            area = difference.area() * old_layout.dbu * old_layout.dbu
            shapes_seen[0] += old_region.count()
            shapes_seen[1] += new_region.count()

        name = names.get(number)
        if name is None:
            kind = "unmapped"
        elif name in BASE_LAYERS:
            kind = "base"
        elif name in listed:
            kind = "allowed"
        else:
            kind = "other"
        rows.append((name or "?", f"{number}/{datatype}", polygons, area, kind))

    for label, count in zip((arguments.old, arguments.new), shapes_seen):
        if count == 0:
            raise CompareError(f"no shapes under {arguments.top} in {label}")

    # Verdict
    offending = []
    changed = []
    for name, gds, polygons, _, kind in rows:
        if kind == "unmapped":
            offending.append(f"{gds} (unmapped)")
        elif polygons:
            if name not in changed:
                changed.append(name)
            reason = {"base": "base", "other": "not listed"}.get(kind)
            label = f"{name} ({reason})"
            if reason and label not in offending:
                offending.append(label)

    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    header = [
        f"{'old':<12} {arguments.old}",
        f"{'new':<12} {arguments.new}",
        f"{'top cell':<12} {arguments.top}",
        f"{'layer list':<12} {arguments.layer_list} ({' '.join(listed) or 'empty'})",
        f"{'compared':<12} flattened polygons of each layer and datatype, texts not compared",
        f"{'run time':<12} {seconds:.0f} s on {arguments.threads} threads, peak memory {memory:.0f} MB",
    ]
    table = [f"{'Layer':<12} {'GDS':>8} {'Polygons':>9} {'Area um2':>12}  Class"]
    for name, gds, polygons, area, kind in rows:
        table.append(f"{name:<12} {gds:>8} {polygons:>9} {area:>12.3f}  {kind}")
    footer = [f"Changed layers: {' '.join(changed) or 'none'}"]
    footer.append("FAIL " + ", ".join(offending) if offending else "PASS")
    return header + [""] + table + [""] + footer, not offending


# ============================================================================
# Test copy with one added box
# ============================================================================

def add_box(arguments):
    """Copy a GDS with a box on a kit layer where that layer is empty."""
    _, drawing = read_layer_table(layer_table_path())
    if arguments.layer not in drawing:
        raise CompareError(f"the layer table has no drawing datatype of {arguments.layer}")
    number, datatype = drawing[arguments.layer]
    layout, cell = read_layout(arguments.gds, arguments.cell)

    occupied = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    size = int(round(BOX_SIZE / layout.dbu))
    step = int(round(BOX_STEP / layout.dbu))
    extent = cell.bbox()
    centre = extent.center()
    rings = max(extent.width(), extent.height()) // (2 * step) + 1

    # Spiral out from the centre until a box touches no shape of the layer.
    for ring in range(rings):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                left = centre.x + column * step
                bottom = centre.y + row * step
                box = db.Box(left, bottom, left + size, bottom + size)
                if not extent.contains(box.p1) or not extent.contains(box.p2):
                    continue
                if all(cell.begin_shapes_rec_touching(index, box.enlarged(size)).at_end()
                       for index in occupied):
                    cell.shapes(layout.layer(number, datatype)).insert(box)
                    layout.write(arguments.output)
                    print(f"added {arguments.layer} {number}/{datatype} box {box.to_dtype(layout.dbu)} "
                          f"in {arguments.cell}, written to {arguments.output}")
                    return
    raise CompareError(f"no free place for a {arguments.layer} box in {arguments.cell}")


# ============================================================================
# Command line
# ============================================================================

def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--add-box":
        parser = argparse.ArgumentParser(prog="mask_compare.py --add-box")
        parser.add_argument("gds")
        parser.add_argument("cell")
        parser.add_argument("layer")
        parser.add_argument("output")
        arguments = parser.parse_args(sys.argv[2:])
        try:
            add_box(arguments)
        except CompareError as error:
            print(f"FAIL {error}")
            return 1
        return 0

    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("top")
    parser.add_argument("layer_list")
    parser.add_argument("report")
    parser.add_argument("threads", type=int)
    arguments = parser.parse_args()

    try:
        lines, passed = compare(arguments)
    except CompareError as error:
        lines, passed = [f"FAIL {error}"], False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"FAIL report {arguments.report} not written ({error.strerror})")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
