# Routing of a metal fix's changed nets, every other wire held
#
# Runs in OpenROAD's Python on the scratch DEF that flow/fix_edit.py prepares.
# Every net that the fix leaves alone becomes a special net whose wires and
# vias are obstructions, so that the router can neither move nor rip them.
# The kept wiring of a changed net becomes, piece by piece, pins of that net,
# so that the router branches from anywhere on it and other nets keep clear
# of it. The router joins those pieces and the pins that flow/fix_edit.py
# lists, on Metal2 and Metal3.

import os
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["FIX_BUILD"]
threads = int(os.environ.get("FLOW_THREADS", "8"))
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
top_layer = os.environ.get("FIX_TOP_LAYER", "Metal3")
PIN_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


def fail(message):
    print(f"fix_route: {message}", file=sys.stderr)
    sys.exit(1)


# Read the scratch layout
tech = Tech()
tech.readLef(platform + "/lef/sg13g2_tech.lef")
tech.readLef(platform + "/lef/sg13g2_stdcell.lef")
tech.readLef(platform + "/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
tech.readLef(kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
design = Design(tech)
design.readDef(build + "/scratch.def")
block = design.getBlock()
design.evalTclString(f"set_thread_count {threads}")

# Read the wiring patches of every net
# The wire path of a net leaves out its rectangle patches, which the DEF gives.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fix_edit  # noqa: E402
patches = {}
scratch = fix_edit.Def(build + "/scratch.def")
for name in scratch.order:
    for text in fix_edit.parse_entry(scratch.entries[name])[3]:
        if " RECT " not in text:
            continue
        element = fix_edit.Element(text)
        x, y = element.points[0]
        dx1, dy1, dx2, dy2 = (int(v) for v in text.split("RECT")[1].replace("(", " ").replace(")", " ").split()[:4])
        patches.setdefault(name.replace("\\", ""), []).append((element.layer, x + dx1, y + dy1, x + dx2, y + dy2))
del scratch
print(f"fix_route: {sum(len(v) for v in patches.values())} wiring patches on {len(patches)} nets")

# Read the changed nets
routed_pins = {}
with open(build + "/nets.tsv") as stream:
    rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
if rows[0][:2] != ["net", "kind"]:
    fail("nets.tsv lacks its header line")
for row in rows[1:]:
    pins = row[5].split() if len(row) > 5 else []
    if pins:
        routed_pins[row[0].replace("\\", "")] = {pin.replace("\\", "") for pin in pins}
print(f"fix_route: {len(routed_pins)} nets to route")


# Read the wiring of a net and remove it
# A net with a non-default rule keeps its wider spacing: its wires grow by the
# difference, since fixed shapes carry no rule.
def shapes_of(net):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    rule = net.getNonDefaultRule()
    grow = {}
    if rule is not None:
        for layer in block.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
            if layer_rule is not None:
                grow[layer.getName()] = max(0, layer_rule.getSpacing() - layer.getSpacing())
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                found.append((shape.getTechVia() or shape.getVia(), item.point.x(), item.point.y()))
            else:
                layer = shape.getTechLayer()
                g = grow.get(layer.getName(), 0)
                found.append((layer, shape.xMin() - g, shape.yMin() - g, shape.xMax() + g, shape.yMax() + g))
    for layer_name, x1, y1, x2, y2 in patches.get(net.getName().replace("\\", ""), []):
        found.append((block.getTech().findLayer(layer_name), x1, y1, x2, y2))
    odb.dbWire_destroy(wire)
    return found


# Hold a net's wiring as obstructions
# The router passes over a special net's wires of a signal net, so they are
# given to it as obstructions on their layers, vias as the boxes of their
# layers. The net itself becomes special, so that nothing routes it.
def obstruct(shapes):
    for shape in shapes:
        if len(shape) == 3:
            via, x, y = shape
            for box in via.getBoxes():
                odb.dbObstruction_create(block, box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                         x + box.xMax(), y + box.yMax())
        else:
            odb.dbObstruction_create(block, *shape)
    return len(shapes)


# Split kept wiring into its connected pieces, as boxes by layer
def pieces_of(shapes):
    boxes = []
    owner = []
    for index, shape in enumerate(shapes):
        if len(shape) == 3:
            via, x, y = shape
            for box in via.getBoxes():
                boxes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                owner.append(index)
        else:
            boxes.append(shape)
            owner.append(index)
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            a, b = boxes[i], boxes[j]
            if a[0].getName() == b[0].getName() and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                parent[root(owner[i])] = root(owner[j])
    groups = {}
    for i, box in enumerate(boxes):
        groups.setdefault(root(owner[i]), []).append(box)
    return list(groups.values())


start = time.time()
changed = []
held = []
held_nets = held_shapes = 0
found = set()
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
        continue
    if name in routed_pins:
        found.add(name)
        changed.append((net, shapes_of(net)))
        keep = {pin for pin in routed_pins[name] if pin != "KEPT"}
        for iterm in list(net.getITerms()):
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
            if pin not in keep:
                iterm.disconnect()
        if len(net.getITerms()) != len(keep):
            fail(f"{name} has {len(net.getITerms())} pins to route, not {len(keep)}")
    else:
        shapes = shapes_of(net)
        held.append(shapes)
        held_shapes += len(shapes)
        net.setSpecial()
        held_nets += 1
missing = set(routed_pins) - found
if missing:
    fail(f"the scratch layout lacks {', '.join(sorted(missing))}")

# Give each piece of kept wiring to the router as a pin of its net
# The router then branches from anywhere on the piece, and other nets keep
# clear of it.
piece_pins = 0
kept_shapes = 0
for net, shapes in changed:
    name = net.getName().replace("\\", "")
    if bool(shapes) != ("KEPT" in routed_pins[name]):
        fail(f"{name} has {len(shapes)} kept shapes, against the net list")
    for piece in pieces_of(shapes):
        bterm = odb.dbBTerm_create(net, f"fix_piece_{piece_pins}")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        for layer, x1, y1, x2, y2 in piece:
            if layer.getName() in PIN_LAYERS:
                odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
        piece_pins += 1
        kept_shapes += len(piece)
print(f"fix_route: held {held_nets} nets ({held_shapes} shapes); {kept_shapes} kept shapes of the changed nets"
      f" in {piece_pins} pieces; in {time.time() - start:.0f} s")


def run(commands):
    for command in commands.strip().splitlines():
        print(f"fix_route: {command.strip()}")
        design.evalTclString(command)


# Route the changed nets globally on the lower layers
# The global router sees the held wires only after it has run: as
# obstructions they take whole edges of its grid, and the area of the fix
# then overflows.
run(f"""
set_routing_layers -signal Metal2-{top_layer}
global_route -verbose
""")
for shapes in held:
    obstruct(shapes)
print(f"fix_route: {held_shapes} held shapes are obstructions")

# Route in detail and check that every changed net has wiring
run(f"""
detailed_route -output_drc {build}/route_drc.rpt -droute_end_iter 30 -verbose 1
""")
unrouted = [net.getName() for net, shapes in changed if net.getWire() is None]
if unrouted:
    fail(f"the router left {len(unrouted)} changed nets without wiring: {' '.join(unrouted[:10])}")
run(f"""
write_def {build}/routed.def
""")
print("fix_route: done")
