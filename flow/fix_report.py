#!/usr/bin/env python3
# Change list of a metal fix
#
#   fix_report.py --start START.def --final FINAL.def --changes CHANGES.tsv --nets NETS.tsv --out DIR
#
# Writes three tables for chip integration: the spares taken, the nets
# changed with their wire length by layer, and the layers and masks changed.
# Every net of the final layout is compared with the start, so a change that
# the plan does not list shows too.

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fix_edit  # noqa: E402

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"fix_report: {message}", file=sys.stderr)
    sys.exit(1)


def section(path, name):
    """Text of a DEF section, from its header line to its END line"""
    lines = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith(f"{name} "):
                inside = True
            if inside:
                lines.append(line)
                if line.startswith(f"END {name}"):
                    break
    if not lines:
        fail(f"{path} has no {name} section")
    return "".join(lines)


def shapes(statements):
    """Shapes of a net by layer, as comparable keys, and wire length by layer in um"""
    found = defaultdict(Counter)
    length = defaultdict(float)
    for text in statements:
        element = fix_edit.Element(text)
        if element.via:
            found[element.via_kind][(element.via, element.points[-1])] += 1
        elif element.patch:
            found[element.layer][("patch", text)] += 1
        else:
            (x1, y1), (x2, y2) = element.points[0], element.points[-1]
            found[element.layer][(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
            length[element.layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    return found, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the tables' headers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# Written by flow/fix_report.py from {args.run}; do not edit\n"

    # Compare what must not change
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(args.start, name) != section(args.final, name):
            fail(f"the fix changes the {name} section")
    start = fix_edit.Def(args.start)
    final = fix_edit.Def(args.final)

    # Taken spares
    rows = [line.rstrip("\n").split("\t") for line in open(args.changes) if not line.startswith("#")]
    if rows[0][:3] != ["instance", "cell", "cluster"]:
        fail(f"{args.changes} lacks its header line")
    with open(out / "faujasite_fix_spares.tsv", "w") as stream:
        stream.write(header)
        stream.write("instance\tcell\tcluster\tx_um\ty_um\tdistance_um\tfunction\tconnections\n")
        for row in rows[1:]:
            stream.write("\t".join(row) + "\n")
    taken = len(rows) - 1

    # Changed nets
    kinds = {}
    for line in open(args.nets):
        if not line.startswith("#") and not line.startswith("net\t"):
            fields = line.rstrip("\n").split("\t")
            kinds[fields[0]] = fields[1]
    changed_layers = defaultdict(lambda: [0, 0])
    net_rows = []
    added_length = defaultdict(float)
    for net in sorted(set(start.order) | set(final.order)):
        before = "".join(start.entries[net]) if net in start.entries else None
        after = "".join(final.entries[net]) if net in final.entries else None
        if before == after:
            continue
        if net not in kinds:
            fail(f"{net} changed but the fix does not list it")
        old_shapes, old_length = shapes(fix_edit.parse_entry(start.entries[net])[3]) if before else ({}, {})
        new_shapes, new_length = shapes(fix_edit.parse_entry(final.entries[net])[3]) if after else ({}, {})
        old_pins = len(fix_edit.parse_entry(start.entries[net])[1]) if before else 0
        new_pins = len(fix_edit.parse_entry(final.entries[net])[1]) if after else 0
        for layer in set(old_shapes) | set(new_shapes):
            old = old_shapes.get(layer, Counter())
            new = new_shapes.get(layer, Counter())
            if old != new:
                changed_layers[layer][0] += sum((old - new).values())
                changed_layers[layer][1] += sum((new - old).values())
        for layer in set(old_length) | set(new_length):
            added_length[layer] += new_length.get(layer, 0.0) - old_length.get(layer, 0.0)
        net_rows.append((net, kinds[net], old_pins, new_pins,
                         sum(old_length.values()), sum(new_length.values()),
                         " ".join(f"{layer}={new_length.get(layer, 0.0) - old_length.get(layer, 0.0):+.1f}"
                                  for layer in LAYERS if abs(new_length.get(layer, 0.0) - old_length.get(layer, 0.0)) > 0.0005)))
    missing = [net for net, kind in kinds.items() if kind != "cut" and net not in {r[0] for r in net_rows}]
    if missing:
        fail(f"the fix lists nets that did not change: {' '.join(missing[:5])}")
    with open(out / "faujasite_fix_nets.tsv", "w") as stream:
        stream.write(header)
        stream.write("net\tkind\tpins_before\tpins_after\twire_before_um\twire_after_um\tchange_by_layer_um\n")
        for net, kind, old_pins, new_pins, old, new, by_layer in net_rows:
            stream.write(f"{net}\t{kind}\t{old_pins}\t{new_pins}\t{old:.1f}\t{new:.1f}\t{by_layer}\n")

    # Layers and masks
    with open(out / "faujasite_fix_masks.tsv", "w") as stream:
        stream.write(header)
        stream.write("layer\tshapes_removed\tshapes_added\tmask\n")
        masks = 0
        for layer in LAYERS:
            removed, added = changed_layers.get(layer, [0, 0])
            new_mask = removed or added
            masks += bool(new_mask)
            stream.write(f"{layer}\t{removed}\t{added}\t{'new' if new_mask else 'unchanged'}\n")
    kinds_count = Counter(r[1] for r in net_rows)
    print(f"fix_report: {taken} spares taken; {len(net_rows)} nets changed ("
          + ", ".join(f"{n} {k}" for k, n in sorted(kinds_count.items())) + ")")
    print("fix_report: wire added by layer: " + ", ".join(f"{layer} {added_length[layer]:+.1f} um"
                                                         for layer in LAYERS if layer in added_length))
    print(f"fix_report: {masks} masks change: " + ", ".join(layer for layer in LAYERS if layer in changed_layers))


if __name__ == "__main__":
    main()
