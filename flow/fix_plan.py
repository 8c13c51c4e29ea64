#!/usr/bin/env python3
# Spare cell plan of a metal fix

import argparse
import math
import re
import sys
from collections import defaultdict

FANOUT_LIMIT = 8
TWO_CELL_PENALTY_UM = 15.0
PIN_OUT = {"nand2_1": "Y", "nor2_1": "Y", "inv_2": "Y", "xor2_1": "X", "xnor2_1": "Y", "and2_1": "X",
           "or2_1": "X", "mux2_1": "X", "a21oi_1": "Y", "o21ai_1": "Y", "buf_4": "X"}


def fail(message):
    print(f"fix_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    components = {}
    pins = {}
    nets = defaultdict(list)
    section = None
    current = None
    units = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current]
                head = text.split("+")[0] if current else ""
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if inst != "PIN" and not text.startswith(("NEW", "+ ROUTED")):
                        nets[current].append((inst, pin))
                        pins[(inst, pin)] = current
                if ";" in text:
                    current = None
    if units is None:
        fail(f"no units in {path}")
    return units, components, pins, nets


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--avoid")
    args = parser.parse_args()

    units, components, pins, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)

    def centre(inst):
        if inst not in components:
            fail(f"no instance {inst}")
        cell, x, y = components[inst]
        width, height = sizes.get(cell, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    # Read the gates
    gates = []
    with open(args.gates) as stream:
        rows = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split("\t") != ["gate", "kind", "pins"]:
        fail(f"{args.gates} lacks its header line")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 3:
            fail(f"unreadable line in {args.gates}: {row}")
        name, kind, pin_text = fields
        connections = {}
        for pair in pin_text.split():
            pin, net = pair.split("=", 1)
            connections[pin] = net
        gates.append({"name": name, "kind": kind, "pins": connections})

    # Resolve the changed registers
    registers = []
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net.startswith("@D:"):
                inst = net[3:]
                if (inst, "D") not in pins:
                    fail(f"{inst} has no net on D")
                if inst not in registers:
                    registers.append(inst)
    reference = (sum(centre(r)[0] for r in registers) / len(registers),
                 sum(centre(r)[1] for r in registers) / len(registers))
    print(f"fix_plan: {len(registers)} changed registers, centred at {reference[0]:.1f} {reference[1]:.1f} um")

    # Gather the free spares of the clusters in reach
    clusters = defaultdict(lambda: defaultdict(list))
    cluster_cells = defaultdict(list)
    for inst, (cell, x, y) in components.items():
        match = re.match(r"spare_(\d+)_(\w+?)_(\d+)$", inst)
        if match:
            clusters[match.group(1)][match.group(2)].append(inst)
            cluster_cells[match.group(1)].append(centre(inst))
    if not clusters:
        fail("the layout has no spare cells")
    cluster_centre = {c: (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
                      for c, cells in cluster_cells.items()}
    in_reach = sorted((distance(cluster_centre[c], reference), c) for c in clusters)
    in_reach = [c for d, c in in_reach if d <= args.reach]
    print(f"fix_plan: {len(in_reach)} clusters within {args.reach:.0f} um: "
          + ", ".join(f"{c} ({distance(cluster_centre[c], reference):.0f} um)" for c in in_reach))
    for c in in_reach:
        for kind in clusters[c]:
            clusters[c][kind].sort()
    free = {c: {kind: list(insts) for kind, insts in clusters[c].items()} for c in in_reach}

    # Leave out the spares at whose pins the router failed in an earlier round
    if args.avoid:
        with open(args.avoid) as stream:
            avoid = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
        for c in in_reach:
            for kind in free[c]:
                free[c][kind] = [inst for inst in free[c][kind] if inst not in avoid]
        if avoid:
            print(f"fix_plan: left out after an earlier round: {' '.join(sorted(avoid))}")


    fix_points = {}

    def net_point(net):
        if net.startswith("@D:"):
            return centre(net[3:])
        if net.startswith("fix_"):
            return fix_points.get(net)
        if net not in nets:
            fail(f"no net {net}")
        points = [centre(inst) for inst, pin in nets[net] if inst != "PIN"]
        return min(points, key=lambda p: distance(p, reference))

    def gate_point(gate):
        points = [p for p in (net_point(n) for n in gate["pins"].values()) if p] or [reference]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(kind, point, avoid=()):
        options = sorted((distance(cluster_centre[c], point), c) for c in in_reach
                         if free[c].get(kind) and c not in avoid)
        if not options:
            fail(f"no free {kind} within reach")
        cluster = options[0][1]
        return cluster, free[cluster][kind].pop(0)

    # Map the fixed gates, and keep a nand2_1 free for each extra clear driver
    clear_loads = 1
    clear_n_drivers_estimate = 3
    taken = []
    for gate in gates:
        if gate["kind"] == "andnot":
            continue
        cluster, inst = take(gate["kind"], gate_point(gate))
        for net in gate["pins"].values():
            if net.startswith("fix_") and net not in fix_points:
                fix_points[net] = cluster_centre[cluster]
        taken.append({"gate": gate["name"], "inst": inst, "cell": gate["kind"], "cluster": cluster,
                      "pins": dict(gate["pins"])})
    reserve = []
    for _ in range(clear_n_drivers_estimate - 1):
        cluster, inst = take("nand2_1", reference)
        reserve.append((cluster, inst))

    # Map each andnot bit, in the order of the gate list, onto its cheapest free
    # form by place. The list puts the bits with the least slack first, so that
    # they get the nearest spares and the one-cell forms.
    bits = [g for g in gates if g["kind"] == "andnot"]
    forms = (("and2_1", 0.0), ("mux2_1", 0.0), ("nand2_1", TWO_CELL_PENALTY_UM),
             ("a21oi_1", TWO_CELL_PENALTY_UM), ("o21ai_1", TWO_CELL_PENALTY_UM))
    done = set()
    for gate in bits:
        name = gate["name"]
        target = net_point(gate["pins"]["A"])
        options = []
        for c in in_reach:
            for rank, (form, penalty) in enumerate(forms):
                needs = [form] + (["inv_2"] if penalty else [])
                if all(free[c].get(kind) for kind in needs):
                    options.append((distance(cluster_centre[c], target) + penalty, rank, c, form))
        if not options:
            continue
        cost, rank, c, form = min(options)
        source, result = gate["pins"]["A"], gate["pins"]["X"]
        inst = free[c][form].pop(0)
        if form == "and2_1":
            taken.append({"gate": name, "inst": inst, "cell": form, "cluster": c,
                          "pins": {"A": source, "B": "fix_clear_n", "X": result}})
        elif form == "mux2_1":
            taken.append({"gate": name, "inst": inst, "cell": form, "cluster": c,
                          "pins": {"A0": source, "A1": f"spare_{c}_low", "S": "fix_clear", "X": result}})
        else:
            inverter = free[c]["inv_2"].pop(0)
            middle = f"fix_{name}_n"
            if form == "nand2_1":
                gate_pins = {"A": source, "B": "fix_clear_n", "Y": middle}
            elif form == "a21oi_1":
                gate_pins = {"A1": source, "A2": "fix_clear_n", "Y": middle}
            else:
                gate_pins = {"A1": source, "A2": f"spare_{c}_low", "B1": "fix_clear_n", "Y": middle}
            taken.append({"gate": name, "inst": inst, "cell": form, "cluster": c, "pins": gate_pins})
            taken.append({"gate": name + "_inv", "inst": inverter, "cell": "inv_2", "cluster": c,
                          "pins": {"A": middle, "Y": result}})
        done.add(name)
    missing = [g["name"] for g in bits if g["name"] not in done]
    if missing:
        fail(f"no spares left for {', '.join(missing)}")

    # Split the clear over drivers within the fanout limit
    for c, inst in reserve:
        free[c]["nand2_1"].insert(0, inst)
    for signal, driver_gate in (("fix_clear", "clear"), ("fix_clear_n", "clear_n")):
        loads = [(t, pin) for t in taken for pin, net in t["pins"].items()
                 if net == signal and pin != PIN_OUT[t["cell"]]]
        if len(loads) <= FANOUT_LIMIT:
            continue
        driver = next(t for t in taken if t["gate"] == driver_gate)
        groups = math.ceil(len(loads) / FANOUT_LIMIT)
        loads.sort(key=lambda item: cluster_centre[item[0]["cluster"]])
        size = math.ceil(len(loads) / groups)
        for index in range(1, groups):
            group = loads[index * size:(index + 1) * size]
            point = (sum(cluster_centre[t["cluster"]][0] for t, _ in group) / len(group),
                     sum(cluster_centre[t["cluster"]][1] for t, _ in group) / len(group))
            cluster, inst = take(driver["cell"], point)
            copy_net = f"{signal}_{index}"
            copy_pins = dict(driver["pins"])
            copy_pins[PIN_OUT[driver["cell"]]] = copy_net
            taken.append({"gate": f"{driver_gate}_{index}", "inst": inst, "cell": driver["cell"],
                          "cluster": cluster, "pins": copy_pins})
            for t, pin in group:
                t["pins"][pin] = copy_net

    # Resolve the nets and check fanout
    edits = []
    new_nets = set()
    added_loads = defaultdict(int)
    for t in taken:
        for pin, net in t["pins"].items():
            output = pin == PIN_OUT[t["cell"]]
            if net.startswith("@D:"):
                register = net[3:]
                if output:
                    net = f"fix_{t['gate']}"
                    new_nets.add(net)
                    edits.append((register, "D", net))
                else:
                    net = pins[(register, "D")]
            elif net.startswith("fix_"):
                new_nets.add(net)
            elif net not in nets:
                fail(f"no net {net}")
            if not output and not net.startswith("fix_") and not re.match(r"spare_\d+_(low|high)$", net):
                added_loads[net] += 1
            edits.append((t["inst"], pin, net))
    for net, count in sorted(added_loads.items()):
        loads = sum(1 for inst, pin in nets[net] if inst != "PIN") - 1
        if loads + count > FANOUT_LIMIT:
            fail(f"net {net} would drive {loads + count} loads, over the limit of {FANOUT_LIMIT}")
    fanout = defaultdict(int)
    for inst, pin, net in edits:
        if net in new_nets and not (inst.startswith("spare_") and pin == PIN_OUT.get(
                re.match(r"spare_\d+_(\w+?)_\d+$", inst).group(1))):
            fanout[net] += 1
    for net, count in fanout.items():
        if count > FANOUT_LIMIT:
            fail(f"new net {net} drives {count} loads")

    # Write the connection edits
    with open(args.out, "w") as stream:
        stream.write("# Connection edits of the metal fix, written by flow/fix_plan.py\n")
        stream.write("instance\tpin\tnet\told_net\n")
        for inst, pin, net in edits:
            stream.write(f"{inst}\t{pin}\t{net}\t{pins.get((inst, pin), '')}\n")

    # Write the change list
    far = 0.0
    with open(args.changes, "w") as stream:
        stream.write("# Spares taken by the metal fix, written by flow/fix_plan.py\n")
        stream.write("instance\tcell\tcluster\tx_um\ty_um\tdistance_um\tgate\tconnections\n")
        for t in sorted(taken, key=lambda t: t["inst"]):
            x, y = centre(t["inst"])
            gap = distance((x, y), reference)
            far = max(far, gap)
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(t["pins"].items()))
            stream.write(f"{t['inst']}\tsg13g2_{t['cell']}\t{t['cluster']}\t{x:.2f}\t{y:.2f}\t{gap:.1f}\t"
                         f"{t['gate']}\t{connections}\n")
    kinds = defaultdict(int)
    for t in taken:
        kinds[t["cell"]] += 1
    print(f"fix_plan: {len(taken)} spares taken in {len({t['cluster'] for t in taken})} clusters: "
          + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items())))
    print(f"fix_plan: farthest taken spare {far:.1f} um from the changed registers")
    print(f"fix_plan: {len(edits)} pin connections, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
