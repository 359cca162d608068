# ============================================================================
# eco_route.py   Routes the changed nets around the held wiring
# ============================================================================

# Run by openroad -python on the patched DEF, whose changed nets (ECO_NETS)
# have no wiring. Every other net is held: its wires become special boxes,
# which the router treats as fixed shapes, so that only the changed nets
# are routed and no other wire moves. The result is written as a DEF, from
# which def_splice.py takes the changed nets' wiring.

import os
import re

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
tech = Tech()
tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
design = Design(tech)
design.readDef(os.environ["ECO_PATCHED"])
block = design.getBlock()
layers = tech.getDB().getTech()

with open(os.environ["ECO_NETS"]) as handle:
    changed = {line.strip() for line in handle if line.strip()}

threads = os.environ.get("ECO_THREADS", "4")
design.evalTclString(f"set_thread_count {threads}")

# Access points are chosen with every net still regular, as the release's
# router chose them. Chosen after the held nets become special, the flops'
# access points moved and the new wires ran into held ones.
design.evalTclString("pin_access")

# ============================================================================
# Held wiring
# ============================================================================

held = 0
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                via = item.getTechVia() or item.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), "NONE")
            boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

# Minimum-area patches are RECT items of the DEF, which the path iterator
# leaves out.
rect = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) "
                  r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = 0
with open(os.environ["ECO_PATCHED"]) as handle:
    inside = False
    name = None
    for line in handle:
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
        for match in rect.finditer(text):
            net = block.findNet(name) or block.findNet(name.replace("\\", ""))
            if net is None:
                raise SystemExit(f"eco_route: net {name} of a patch is not in the database")
            if not net.isSpecial():
                continue
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            odb.dbSBox_create(net.getSWires()[0], layers.findLayer(layer),
                              x + int(x1), y + int(y1), x + int(x2), y + int(y2), "NONE")
            patches += 1

print(f"eco_route: {held} nets held as {boxes} shapes and {patches} patches, "
      f"{len(changed)} nets to route")

# ============================================================================
# Routing
# ============================================================================

low, high = os.environ.get("ECO_LAYERS", "Metal2 Metal3").split()
design.evalTclString(f"set_routing_layers -signal {low}-{high}")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"detailed_route -no_pin_access -output_drc {os.environ['ECO_DRC']} "
                     f"-droute_end_iter {os.environ.get('ECO_ITERATIONS', '16')} -verbose 1")

design.evalTclString(f"write_def {os.environ['ECO_ROUTED']}")

with open(os.environ["ECO_DRC"]) as handle:
    violations = handle.read().count("violation type")
print(f"eco_route: {violations} violations after detailed routing")
if violations:
    raise SystemExit(1)
