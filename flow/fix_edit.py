#!/usr/bin/env python3
# Connection edits and wiring of a metal fix, in the DEF
#
#   fix_edit.py prepare --def START --plan PLAN --lef LEF --out SCRATCH --nets NETS
#   fix_edit.py splice --def START --plan PLAN --nets NETS --routed ROUTED --out FINAL
#
# prepare applies the plan's connection edits to the start DEF and cuts from
# each changed net the wiring that served a pin it loses, back to the nearest
# branch or to Metal4. Wiring on Metal4 and above is never cut. splice takes
# the start DEF and, for each changed net, its final connections, its kept
# wiring and the new wiring that the router added in the scratch layout.

import argparse
import re
import sys
from collections import defaultdict

CUT_LAYERS = {"Metal1", "Metal2", "Metal3"}
CUT_VIAS = ("Via1", "Via2")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"fix_edit: {message}", file=sys.stderr)
    sys.exit(1)


class Def:
    """A DEF held as text, with the NETS section split into entries"""

    def __init__(self, path):
        self.head = []
        self.tail = []
        self.entries = {}
        self.order = []
        self.components = {}
        self.units = None
        section = "head"
        entry = None
        in_components = False
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(text.split()[3])
                if text.startswith("COMPONENTS "):
                    in_components = True
                elif text.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components:
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        self.components[match.group(1)] = (match.group(2), int(match.group(3)),
                                                           int(match.group(4)), match.group(5))
                if section == "head":
                    self.head.append(line)
                    if re.match(r"NETS \d+ ;", text):
                        section = "nets"
                elif section == "nets":
                    if text.startswith("END NETS"):
                        section = "tail"
                        self.tail.append(line)
                        continue
                    if text.startswith("- "):
                        entry = text.split()[1]
                        self.entries[entry] = []
                        self.order.append(entry)
                    if entry is None:
                        fail(f"unexpected line in NETS: {text}")
                    self.entries[entry].append(line)
                    if text.endswith(";"):
                        entry = None
                else:
                    self.tail.append(line)
        if self.units is None or not self.order:
            fail(f"{path} is not a routed DEF")

    def write(self, path, replaced, added):
        count = len(self.order) + len(added)
        with open(path, "w") as stream:
            for line in self.head:
                if re.match(r"NETS \d+ ;", line.strip()):
                    line = f"NETS {count} ;\n"
                stream.write(line)
            for name in self.order:
                stream.write(replaced.get(name, "".join(self.entries[name])))
            for name in added:
                stream.write(replaced[name])
            for line in self.tail:
                stream.write(line)


def parse_entry(lines):
    """Split a net entry into connections, properties and wiring statements"""
    text = " ".join(line.strip() for line in lines)
    text = text.rstrip(";").strip()
    name = text.split()[1]
    body = text[len("- " + name):]
    parts = re.split(r"\s\+\s(?=[A-Z])", " " + body + " ")
    connections = re.findall(r"\( (\S+) (\S+) \)", parts[0])
    properties = []
    statements = []
    for part in parts[1:]:
        part = part.strip()
        if part.startswith("ROUTED "):
            for chunk in re.split(r"\sNEW\s", " " + part[len("ROUTED "):] + " "):
                if chunk.strip():
                    statements.append(chunk.strip())
        else:
            properties.append(part)
    return name, connections, properties, statements


class Element:
    """One wiring statement as geometry"""

    def __init__(self, statement):
        self.statement = statement
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        points = []
        index = 1
        self.via = None
        self.patch = False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                self.patch = True
                break
            elif token in ("TAPER", "MASK") or token.isdigit():
                index += 1
            else:
                self.via = token
                index += 1
        self.points = points
        if self.via:
            prefix = re.match(r"(TopVia\d|Via\d)", self.via, re.I)
            key = prefix.group(1) if prefix else None
            key = {"via1": "Via1", "via2": "Via2", "via3": "Via3", "via4": "Via4"}.get(key.lower(), key) if key else None
            if key not in VIA_LAYERS:
                fail(f"unknown via {self.via}")
            self.via_kind = key
            self.nodes = [(VIA_LAYERS[key][0],) + points[-1], (VIA_LAYERS[key][1],) + points[-1]]
        else:
            self.via_kind = None
            self.nodes = [(self.layer,) + p for p in points]

    def cuttable(self):
        if self.via:
            return self.via_kind in CUT_VIAS
        return self.layer in CUT_LAYERS

    def touches(self, node):
        layer, x, y = node
        if self.via or self.patch or len(self.points) < 2:
            return node in self.nodes
        if layer != self.layer:
            return False
        (x1, y1), (x2, y2) = self.points[0], self.points[-1]
        if x1 == x2 == x:
            return min(y1, y2) <= y <= max(y1, y2)
        if y1 == y2 == y:
            return min(x1, x2) <= x <= max(x1, x2)
        return False


def read_pins(lef_paths):
    """Metal1 rectangles of every cell pin, in microns"""
    pins = defaultdict(list)
    for path in lef_paths:
        macro = pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"MACRO (\S+)", text)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"PIN (\S+)", text)
                if match and macro:
                    pin = match.group(1)
                    continue
                if pin and text == f"END {pin}":
                    pin = None
                    continue
                match = re.match(r"LAYER (\S+)", text)
                if match:
                    layer = match.group(1)
                    continue
                match = re.match(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text)
                if match and pin and layer == "Metal1":
                    pins[(macro, pin)].append(tuple(float(v) for v in match.groups()))
    return pins


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def pin_rects(layout, pins, sizes, inst, pin):
    cell, x, y, orient = layout.components[inst]
    width, height = sizes[cell]
    units = layout.units
    rects = []
    for x1, y1, x2, y2 in pins.get((cell, pin), []):
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            fail(f"{inst} has orientation {orient}")
        rects.append((x + round(box[0] * units), y + round(box[1] * units),
                      x + round(box[2] * units), y + round(box[3] * units)))
    if not rects:
        fail(f"no Metal1 shape for {cell}/{pin}")
    return rects


def on_pin(element, rects):
    if element.via:
        if element.via_kind != "Via1":
            return False
        x, y = element.points[-1]
        return any(a <= x <= c and b <= y <= d for a, b, c, d in rects)
    if element.layer != "Metal1" or element.patch:
        return False
    return any(a <= px <= c and b <= py <= d for a, b, c, d in rects for px, py in element.points)


def cut(statements, lost_rects, kept_rects):
    """Drop the wiring that served the lost pins, back to a branch, a kept pin or Metal4"""
    elements = [Element(s) for s in statements]
    removed = set()
    for index, element in enumerate(elements):
        if any(on_pin(element, rects) for rects in lost_rects):
            if any(on_pin(element, rects) for rects in kept_rects):
                fail(f"wiring {element.statement} touches a lost and a kept pin")
            removed.add(index)

    def live(node, besides):
        return [i for i, e in enumerate(elements)
                if i not in removed and i != besides and not e.patch and e.touches(node)]

    # Walk back from each lost pin while the wiring leads nowhere else
    frontier = [(index, node) for index in removed for node in elements[index].nodes]
    while frontier:
        index, node = frontier.pop()
        others = live(node, index)
        if len(others) != 1:
            continue
        other = others[0]
        element = elements[other]
        if not element.cuttable() or any(on_pin(element, rects) for rects in kept_rects):
            continue
        # keep the wire that lands on a via to Metal4, so that the via keeps its
        # landing's area
        if any(not elements[i].cuttable() and i not in removed and elements[i].touches(n)
               for n in element.nodes for i in range(len(elements)) if i != other):
            continue
        removed.add(other)
        frontier.extend((other, n) for n in element.nodes if n != node)

    # Drop patches left on no wire
    for index, element in enumerate(elements):
        if element.patch and index not in removed and element.cuttable() and not live(element.nodes[0], index):
            removed.add(index)
    kept = [e.statement for i, e in enumerate(elements) if i not in removed]
    dropped = [e.statement for i, e in enumerate(elements) if i in removed]
    return kept, dropped


TIE = re.compile(r"spare_\d+_(low|high)$")
PIN_CLEARANCE = 400
GAP_MARGIN = 600
MIN_PIECE = 600
BIN = 10000
AVOID_REACH = 12000
CELL_REACH = 500
CHECK_MARGIN = 10000


def bins(box):
    return [(x, y) for x in range(box[0] // BIN, box[2] // BIN + 1) for y in range(box[1] // BIN, box[3] // BIN + 1)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def element_box(element):
    half = 150 if element.via else 100
    xs = [p[0] for p in element.points]
    ys = [p[1] for p in element.points]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def entry_text(name, connections, properties, statements):
    lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in connections)
             + "".join(f" + {p}" for p in properties) + "\n"]
    if not statements:
        return lines[0].rstrip("\n") + " ;\n"
    for index, statement in enumerate(statements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


def read_plan(path):
    edits = []
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
    if rows[0] != ["instance", "pin", "net", "old_net"]:
        fail(f"{path} lacks its header line")
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"unreadable plan line {row}")
        edits.append(tuple(row))
    return edits


def final_connections(layout, edits):
    """Connections of every net that the plan touches, after the edits"""
    connections = {}
    touched = set()
    for inst, pin, net, old in edits:
        touched.add(net)
        if old:
            touched.add(old)
    for net in touched:
        if net in layout.entries:
            connections[net] = parse_entry(layout.entries[net])[1]
        else:
            connections[net] = []
    for inst, pin, net, old in edits:
        if old:
            if (inst, pin) not in connections[old]:
                fail(f"{inst}/{pin} is not on {old}")
            connections[old].remove((inst, pin))
    for inst, pin, net, old in edits:
        connections[net].append((inst, pin))
    return connections


def split(element, boxes):
    """Cut from a straight wire the stretches that pass over the boxes"""
    if "TAPER" in element.statement or "MASK" in element.statement:
        fail(f"cannot split {element.statement}")
    (x1, y1), (x2, y2) = element.points[0], element.points[-1]
    vertical = x1 == x2
    low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
    stretches = []
    for box in boxes:
        a, b = (box[1], box[3]) if vertical else (box[0], box[2])
        a, b = max(low, a - GAP_MARGIN), min(high, b + GAP_MARGIN)
        if b - a < MIN_PIECE:
            a, b = max(low, a - MIN_PIECE), min(high, b + MIN_PIECE)
        stretches.append((a, b))
    stretches.sort()
    merged = []
    for a, b in stretches:
        if merged and a <= merged[-1][1] + MIN_PIECE:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    # Leave a piece of at least MIN_PIECE at either end, so that the via or
    # bend there keeps the layer's minimum area
    merged[0] = (max(merged[0][0], low + MIN_PIECE), merged[0][1])
    merged[-1] = (merged[-1][0], min(merged[-1][1], high - MIN_PIECE))
    merged = [(a, b) for a, b in merged if b - a >= MIN_PIECE]
    if not merged:
        return [element.statement], []

    def point(value):
        return (x1, value) if vertical else (value, y1)

    def segment(a, b):
        (ax, ay), (bx, by) = point(a), point(b)
        return f"{element.layer} ( {ax} {ay} ) ( {'*' if ax == bx else bx} {'*' if ay == by else by} )"
    pieces = []
    ends = []
    start = low
    for a, b in merged:
        if a > start:
            pieces.append(segment(start, a))
        ends.append(((element.layer,) + point(a), (element.layer,) + point(b)))
        start = b
    if high > start:
        pieces.append(segment(start, high))
    return pieces, ends


def prepare(args):
    layout = Def(args.def_file)
    edits = read_plan(args.plan)
    pins = read_pins(args.lef)
    sizes = read_sizes(args.lef)
    connections = final_connections(layout, edits)
    lost = defaultdict(list)
    gained = defaultdict(list)
    for inst, pin, net, old in edits:
        if old:
            lost[old].append((inst, pin))
        gained[net].append((inst, pin))
    touched = set(lost) | set(gained)

    # Cut the wiring that served a lost pin
    full = set()
    kept = {}
    dropped = defaultdict(list)
    total = {}
    for net in connections:
        if net not in layout.entries:
            kept[net] = []
            total[net] = 0
            continue
        _, old_connections, _, statements = parse_entry(layout.entries[net])
        lost_rects = [pin_rects(layout, pins, sizes, i, p) for i, p in lost[net]]
        kept_rects = [pin_rects(layout, pins, sizes, i, p) for i, p in old_connections
                      if (i, p) not in lost[net] and i != "PIN"]
        total[net] = len(statements)
        if TIE.match(net):
            # a cluster's tie nets are routed again, all but their wiring on Metal4 and above
            kept[net] = [text for text in statements if not Element(text).cuttable()]
            dropped[net] = [text for text in statements if Element(text).cuttable()]
            full.add(net)
            continue
        kept[net], dropped[net] = cut(statements, lost_rects, kept_rects)
        # Wiring cut down to vias alone is routed again in full: the router
        # would join it off the vias' centres, and the extraction then finds
        # the net open
        if kept[net] and all(Element(text).via or Element(text).patch for text in kept[net]):
            dropped[net] += kept[net]
            kept[net] = []

    # Clear the Metal2 over the pins that the fix connects
    # A pin that had no net, such as a spare's output, was never reached, and
    # other nets' Metal2 may pass over it or beside it. A pin taken from a tie
    # net may lie under the tie's own Metal2. The stretch of Metal2 near the
    # pin is cut from such a net, and the router joins the two ends again
    # around it, so that no wire on Metal3 or above moves.
    windows = defaultdict(list)
    for inst, pin, net, old in edits:
        clearance = PIN_CLEARANCE
        for a, b, c, d in pin_rects(layout, pins, sizes, inst, pin):
            box = (a - clearance, b - clearance, c + clearance, d + clearance)
            for key in bins(box):
                windows[key].append((box, net))
    # Clear the wiring of the nets that the router met in an earlier round
    released = defaultdict(list)
    if args.release:
        with open(args.release) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5:
                    fail(f"unreadable line in {args.release}: {line.strip()}")
                a, b, c, d = (int(v) for v in fields[1:])
                released[fields[0]].append((a - PIN_CLEARANCE, b - PIN_CLEARANCE, c + PIN_CLEARANCE, d + PIN_CLEARANCE))
        for net in released:
            if net not in layout.entries:
                fail(f"{args.release} names the unknown net {net}")
    gaps = defaultdict(list)
    for net in layout.order:
        statements = kept[net] if net in kept else parse_entry(layout.entries[net])[3]
        if not statements:
            continue
        changed = False
        result = []
        for statement in statements:
            element = Element(statement)
            layers = ("Metal2", "Metal3") if net in released else ("Metal2",)
            if element.layer not in layers or element.via or element.patch or len(element.points) < 2:
                result.append(statement)
                continue
            box = element_box(element)
            hits = [w for key in bins(box) for w, owner in windows.get(key, [])
                    if owner != net and overlap(box, w)]
            hits += [w for w in released.get(net, []) if overlap(box, w)]
            if not hits:
                result.append(statement)
                continue
            pieces, ends = split(element, list(dict.fromkeys(hits)))
            if not ends:
                result.append(statement)
                continue
            result.extend(pieces)
            gaps[net].extend(ends)
            dropped[net].append(statement)
            changed = True
        if not changed and net in released and net not in connections and \
                all(Element(text).cuttable() for text in statements):
            changed = True
        if changed:
            if net in full:
                fail(f"{net} keeps Metal2 over a pin of the fix")
            if net not in connections:
                connections[net] = parse_entry(layout.entries[net])[1]
                total[net] = len(statements)
            kept[net] = result
    print(f"fix_edit: Metal2 cut over pins of the fix on {len(gaps)} nets: {' '.join(sorted(gaps))}")

    replaced = {}
    added = []
    report = []
    for net in sorted(connections):
        new = net not in layout.entries
        properties = ["USE SIGNAL"] if new else parse_entry(layout.entries[net])[2]
        # Pins that the router joins: all of them where no wiring is kept, else the new
        # ones, the kept pin nearest to them and the ends of each cut stretch
        final = connections[net]
        new_pins = [c for c in final if c in gained[net]]
        # Pins that the router joins: the new pins, or all pins where no wiring is
        # kept. The kept wiring, in one or more pieces, joins as well.
        if kept[net] and net not in full:
            routed = [f"{i}/{p}" for i, p in new_pins]
        else:
            routed = [f"{i}/{p}" for i, p in final]
        if kept[net] and (routed or gaps.get(net)):
            routed.append("KEPT")
        elif len(routed) < 2:
            routed = []
        replaced[net] = entry_text(net, final, properties, kept[net])
        if new:
            added.append(net)
        if new:
            kind = "new"
        elif net in full and net not in touched:
            kind = "moved"
        elif net in full:
            kind = "rerouted" if routed else "cut"
        elif net in touched:
            kind = "cut" if not routed else ("branch" if kept[net] else "rerouted")
        else:
            kind = "moved"
        report.append((net, kind, total[net], len(kept[net]), len(dropped[net]), routed, dropped[net]))
    layout.write(args.out, replaced, added)
    with open(args.nets, "w") as stream:
        stream.write("# Nets changed by the metal fix, written by flow/fix_edit.py\n")
        stream.write("net\tkind\tstatements\tkept\tcut\trouted_pins\n")
        for net, kind, count, kept_count, dropped_count, routed, _ in report:
            stream.write(f"{net}\t{kind}\t{count}\t{kept_count}\t{dropped_count}\t" + " ".join(routed) + "\n")
    with open(args.nets + ".cut", "w") as stream:
        for net, kind, count, kept_count, dropped_count, routed, cut_statements in report:
            for statement in cut_statements:
                stream.write(f"{net}\t{statement}\n")
    kinds = defaultdict(int)
    for row in report:
        kinds[row[1]] += 1
    upper = sum(1 for r in report for s in r[6] if not Element(s).cuttable())
    print(f"fix_edit: {len(edits)} pin edits on {len(report)} nets: "
          + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items())))
    print(f"fix_edit: {sum(len(r[6]) for r in report)} wiring statements cut or split, {upper} of them on Metal4 or above")
    if upper:
        fail("the fix would cut wiring on Metal4 or above")


VIA_REACH = 150


def element_layers(element):
    return VIA_LAYERS[element.via_kind] if element.via else (element.layer,)


def join(kept, new_statements):
    """Split each kept wire where new wiring lands on it, so that the two share a point

    The extraction follows a net's wire paths, and a path that starts on a
    wire away from its points stands apart from it. A landing inside a kept
    wire but off its centre gets a jog to the centre, within the wire.
    """
    landings = []
    for text in new_statements:
        element = Element(text)
        for node in element.nodes:
            landings.append(node)
    elements = [Element(text) for text in kept]
    points = {node for element in elements for node in element.nodes}
    result = []
    jogs = []
    joins = 0
    covered = set()
    for element in elements:
        if element.via:
            vx, vy = element.points[-1]
            for layer, x, y in landings:
                if (layer, x, y) in points or (layer, x, y) in covered:
                    continue
                if layer in element_layers(element) and abs(x - vx) <= VIA_REACH and abs(y - vy) <= VIA_REACH:
                    covered.add((layer, x, y))
                    if x != vx:
                        jogs.append(f"{layer} ( {vx} {vy} ) ( {x} * )")
                    if y != vy:
                        jogs.append(f"{layer} ( {x} {vy} ) ( * {y} )")
                    joins += 1
        if element.patch:
            px, py = element.points[0]
            dx1, dy1, dx2, dy2 = (int(v) for v in
                                  element.statement.split("RECT")[1].replace("(", " ").replace(")", " ").split()[:4])
            for layer, x, y in landings:
                if layer != element.layer or (layer, x, y) in points or (layer, x, y) in covered:
                    continue
                if px + dx1 <= x <= px + dx2 and py + dy1 <= y <= py + dy2:
                    covered.add((layer, x, y))
                    if x != px:
                        jogs.append(f"{layer} ( {px} {py} ) ( {x} * )")
                    if y != py:
                        jogs.append(f"{layer} ( {x} {py} ) ( * {y} )")
                    joins += 1
        if element.via or element.patch or len(element.points) < 2:
            result.append(element.statement)
            continue
        (x1, y1), (x2, y2) = element.points[0], element.points[-1]
        half = 100
        cuts = set()
        for layer, x, y in landings:
            if layer != element.layer or (layer, x, y) in points or (layer, x, y) in covered:
                continue
            if x1 == x2 and min(y1, y2) < y < max(y1, y2) and abs(x - x1) <= half:
                cuts.add(y)
                if x != x1:
                    jogs.append(f"{layer} ( {x1} {y} ) ( {x} * )")
            elif y1 == y2 and min(x1, x2) < x < max(x1, x2) and abs(y - y1) <= half:
                cuts.add(x)
                if y != y1:
                    jogs.append(f"{layer} ( {x} {y1} ) ( * {y} )")
        if not cuts:
            result.append(element.statement)
            continue
        joins += len(cuts)
        if x1 == x2:
            stops = sorted({y1, y2} | cuts)
            result.extend(f"{element.layer} ( {x1} {a} ) ( * {b} )" for a, b in zip(stops, stops[1:]))
        else:
            stops = sorted({x1, x2} | cuts)
            result.extend(f"{element.layer} ( {a} {y1} ) ( {b} * )" for a, b in zip(stops, stops[1:]))
    return result + jogs, joins


def splice(args):
    layout = Def(args.def_file)
    prepared = Def(args.prepared)
    scratch = Def(args.routed)
    edits = read_plan(args.plan)
    connections = final_connections(layout, edits)
    kinds = {}
    with open(args.nets) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
    for row in rows[1:]:
        kinds[row[0]] = row[1]
        if row[0] not in connections:
            connections[row[0]] = parse_entry(layout.entries[row[0]])[1]
    if set(kinds) != set(connections):
        fail("the plan and the net list differ")
    replaced = {}
    added = []
    total = 0
    joined = 0
    box = None
    for net in sorted(connections):
        if net not in scratch.entries:
            fail(f"the routed layout lacks {net}")
        new_statements = parse_entry(scratch.entries[net])[3]
        if kinds[net] != "cut" and not new_statements:
            fail(f"the router left {net} without new wiring")
        kept = parse_entry(prepared.entries[net])[3]
        if kinds[net] == "new":
            properties = ["USE SIGNAL"]
            added.append(net)
        else:
            properties = parse_entry(layout.entries[net])[2]
        if kept and new_statements:
            kept, joins = join(kept, new_statements)
            joined += joins
        replaced[net] = entry_text(net, connections[net], properties, kept + new_statements)
        total += len(new_statements)
        for text in new_statements:
            for x, y in Element(text).points:
                box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)] if box else [x, y, x, y]
    layout.write(args.out, replaced, added)
    if args.box:
        if not box:
            fail("the router added no wiring")
        with open(args.box, "w") as stream:
            stream.write(" ".join(str(v) for v in (box[0] - CHECK_MARGIN, box[1] - CHECK_MARGIN,
                                                     box[2] + CHECK_MARGIN, box[3] + CHECK_MARGIN)) + "\n")
    print(f"fix_edit: spliced {len(replaced)} nets, {len(added)} of them new, with {total} new wiring statements; "
          f"{joined} kept wires split where new wiring lands on them")


def release(args):
    """Name the nets and spares that the router met and could not pass, for the next round"""
    with open(args.drc) as stream:
        text = stream.read()
    violations = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                            text)
    if text.count("violation type") != len(violations):
        fail(f"unreadable violations in {args.drc}")
    with open(args.antenna) as stream:
        antenna_text = stream.read()
    antenna_nets = re.findall(r"^Net: (\S+)", antenna_text, re.M)
    if antenna_text.count("Net:") != len(antenna_nets) or ("VIOLATED" in antenna_text) != bool(antenna_nets):
        fail(f"unreadable antenna report {args.antenna}")
    if not violations and not antenna_nets:
        print("fix_edit: the router left no violation, and no net breaks an antenna rule")
        return 0
    print(f"fix_edit: the router left {len(violations)} violations; {len(antenna_nets)} nets break an antenna rule")
    changed = set()
    kinds = {}
    with open(args.nets) as stream:
        for line in stream:
            if not line.startswith("#"):
                changed.add(line.split("\t")[0])
                kinds[line.split("\t")[0]] = line.split("\t")[1]
    layout = Def(args.def_file)
    sizes = read_sizes(args.lef)
    spare_pins = defaultdict(list)
    taken_boxes = {}
    for inst, pin, net, old in read_plan(args.plan):
        if inst.startswith("spare_"):
            taken_boxes[inst] = layout.components[inst][:3]
            cell, x, y, orient = layout.components[inst]
            width, height = sizes[cell]
            spare_pins[net].append((inst, x + width * layout.units / 2, y + height * layout.units / 2))
    entries = []
    avoid = set()
    for kind, sources, x1, y1, x2, y2 in violations:
        box = [round(float(v) * 1000) for v in (x1, y1, x2, y2)]
        nets = re.findall(r"net:(\S+)", sources)
        supply = any(net in ("VDD", "VSS") for net in nets)
        held = [net for net in nets if net in layout.entries and net not in ("VDD", "VSS") and net not in changed]
        if held and not supply:
            for net in held:
                entries.append(f"{net}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
            continue
        # A violation on a supply, or among the fix's new nets, lies on the
        # way to a taken spare that the router cannot reach: the plan leaves
        # out the nearest taken spare on the violating nets, else the one
        # under the violation.
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near = sorted((abs(px - x) + abs(py - y), inst) for net in nets for inst, px, py in spare_pins.get(net, []))
        if near and near[0][0] <= AVOID_REACH:
            avoid.add(near[0][1])
            continue
        under = [inst for inst, (cell, x0, y0) in taken_boxes.items()
                 if x0 - CELL_REACH <= box[2] and box[0] <= x0 + sizes[cell][0] * layout.units + CELL_REACH
                 and y0 - CELL_REACH <= box[3] and box[1] <= y0 + sizes[cell][1] * layout.units + CELL_REACH]
        if under:
            avoid.update(under)
        else:
            # cut the changed nets' kept wiring there once more
            again = [net for net in nets if net in layout.entries and net not in ("VDD", "VSS")]
            if not again:
                fail(f"no net or taken spare to change at the violation at {x1} {y1}")
            for net in again:
                entries.append(f"{net}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
    # A net that was moved aside from a pin of the fix and joined again the
    # long way round can break an antenna rule: the plan leaves out the taken
    # spares whose pins the cut stretches passed, so that the net keeps its
    # wire. A net of the fix's own that breaks the rule stops the stage.
    cut_statements = defaultdict(list)
    with open(args.nets + ".cut") as stream:
        for line in stream:
            net, statement = line.rstrip("\n").split("\t", 1)
            cut_statements[net].append(statement)
    for net in antenna_nets:
        if kinds.get(net) != "moved":
            fail(f"{net}, a {kinds.get(net, 'held')} net, breaks an antenna rule")
        under = set()
        for statement in cut_statements[net]:
            element = Element(statement)
            if element.via or element.patch or len(element.points) < 2:
                continue
            a, b, c, d = element_box(element)
            under.update(inst for inst, (cell, x0, y0) in taken_boxes.items()
                         if x0 - PIN_CLEARANCE <= c and a <= x0 + sizes[cell][0] * layout.units + PIN_CLEARANCE
                         and y0 - PIN_CLEARANCE <= d and b <= y0 + sizes[cell][1] * layout.units + PIN_CLEARANCE)
        if not under:
            fail(f"{net} breaks an antenna rule, and no taken spare lies under its cut wiring")
        print(f"fix_edit: {net} breaks an antenna rule after its move; its cut wiring passes {' '.join(sorted(under))}")
        avoid.update(under)
    with open(args.out, "a") as stream:
        stream.writelines(entries)
    with open(args.avoid, "a") as stream:
        stream.writelines(f"{inst}\n" for inst in sorted(avoid))
    if entries:
        print(f"fix_edit: held wires freed for the next round: {' '.join(sorted({e.split()[0] for e in entries}))}")
    if avoid:
        print(f"fix_edit: the plan leaves out {' '.join(sorted(avoid))} in the next round")
    return 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["prepare", "splice", "release"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--plan")
    parser.add_argument("--release")
    parser.add_argument("--drc")
    parser.add_argument("--antenna")
    parser.add_argument("--avoid")
    parser.add_argument("--box")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--prepared")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "prepare":
        prepare(args)
    elif args.mode == "splice":
        splice(args)
    else:
        sys.exit(release(args))


if __name__ == "__main__":
    main()
