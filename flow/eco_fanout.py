"""Spare buffers in a metal-only patch, for timing: its logic stays as it is.

Each spare gate is a x1 cell, so a patch net that reaches far drives its wire slowly, and a net of the layout
that the patch's gates read, often a register's output, gets new loads far from its driver. Two rules put spare
buffers in, and the whole patch is then proven as the search proves its own:

- a net of the layout that two or more of the patch's gate pins read gets a buffer, and those pins move to it,
  so that its driver sees one new load;
- a patch net with more readers than its limit (a gate drives four, a buffer eight) has them split into groups
  by where they lie, halving the larger side of their bounding box until each group is within the limit, each
  group behind a buffer of its own; this repeats until the net itself is within the limit.

The place of a reader is that of the cell whose pin it is, or for a spare gate, whose place the spare step
decides later, the centre of the cells that the gate's output reaches.
"""
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_refine as refine
import eco_spares
from eco_patch import PatchError, log

PREFIX = "eco_f_"
LIMITS = {"buf": 8}
GATE_LIMIT = 4


def extra_options(parser):
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--rules", default="isolate,split", help="rules to apply, of isolate and split")


def main():
    arguments = refine.options(__doc__.split("\n")[0], extra_options)
    patch = json.loads(Path(arguments.patch).read_text())
    layout = eco_spares.read_def(arguments.def_path)
    masters = eco_spares.read_lef(arguments.lef)
    insts = eco_spares.Names(layout["components"])
    gates = [dict(gate, pins=dict(gate["pins"])) for gate in patch["gates"]]
    connect = [dict(item) for item in patch["connect"]]
    by_output = {gate["output"]: gate for gate in gates}
    counter = [0]

    def new_buffer(source):
        name = f"{PREFIX}net_{counter[0]}"
        gate = {"id": f"f_g{counter[0]}", "kind": "buf", "pins": {"A": source}, "output": name}
        counter[0] += 1
        gates.append(gate)
        by_output[name] = gate
        return gate

    def readers(net):
        found = [("gate", gate, pin) for gate in gates for pin, value in gate["pins"].items() if value == net]
        found += [("pin", item, None) for item in connect if item["net"] == net]
        return found

    # where each reader lies: a cell's pin where it is, a spare gate at the centre of the cells it reaches
    places = {}

    def place_of_net(net, seen=()):
        if net in places:
            return places[net]
        points = []
        for kind, item, pin in readers(net):
            if kind == "pin":
                points.append(eco_spares.pin_location(layout, masters, insts[item["instance"]], item["pin"]))
            elif item["output"] not in seen:
                point = place_of_net(item["output"], seen + (net,))
                if point:
                    points.append(point)
        place = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None
        places[net] = place
        return place

    def place_of(reader):
        kind, item, pin = reader
        if kind == "pin":
            return eco_spares.pin_location(layout, masters, insts[item["instance"]], item["pin"])
        return place_of_net(item["output"]) or (0.0, 0.0)

    def split(group, limit):
        if len(group) <= limit:
            return [group]
        points = [place_of(reader) for reader in group]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        order = sorted(range(len(group)), key=lambda index: (points[index][axis], points[index][1 - axis], index))
        half = len(order) // 2
        return split([group[index] for index in order[:half]], limit) + \
            split([group[index] for index in order[half:]], limit)

    def move(reader, net):
        kind, item, pin = reader
        if kind == "pin":
            item["net"] = net
        else:
            item["pins"][pin] = net

    # a net of the layout read by two or more gate pins of the patch gets a buffer of its own
    isolated = 0
    layout_nets = sorted({value for gate in gates for value in gate["pins"].values()
                          if value != "0" and value not in by_output})
    rules = set(arguments.rules.split(","))
    for net in layout_nets if "isolate" in rules else []:
        pins = [reader for reader in readers(net) if reader[0] == "gate"]
        if len(pins) >= 2:
            buffer = new_buffer(net)
            for reader in pins:
                move(reader, buffer["output"])
            isolated += 1

    # patch nets within their limit of readers, by buffers over groups of readers that lie together
    split_nets = 0
    pending = [gate["output"] for gate in gates] if "split" in rules else []
    while pending:
        net = pending.pop(0)
        limit = LIMITS.get(by_output[net]["kind"], GATE_LIMIT)
        group = readers(net)
        if len(group) <= limit:
            continue
        split_nets += 1
        for part in split(group, limit):
            buffer = new_buffer(net)
            for reader in part:
                move(reader, buffer["output"])
            places.pop(buffer["output"], None)
            pending.append(buffer["output"])
        places.pop(net, None)
        pending.append(net)
    added = counter[0]
    log(f"fanout: {isolated} layout nets behind a buffer, {split_nets} patch nets split, {added} spare buffers added")

    free = patch["check"].get("free_spares_in_layout", {})
    used = sum(1 for gate in gates if gate["kind"] == "buf")
    if used > free.get("buf", 0):
        raise PatchError(f"the patch needs {used} spare buffers and the layout has {free.get('buf', 0)} free")

    refine.finish(arguments, "fanout", patch, refine.Netlists(arguments), gates, connect, free, {
        "buffers": {"layout_nets": isolated, "split_nets": split_nets, "added": added,
                    "limits": {"gate": GATE_LIMIT, **LIMITS}},
    })


if __name__ == "__main__":
    refine.run(main)
