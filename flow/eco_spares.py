"""Maps a metal-only patch onto the free spare cells of a routed layout."""
import argparse
import json
import os
import re
import sys

KINDS = {
    "inv": ("INVx1_ASAP7_75t_R", ["A"]),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "aoi21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "oai21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"]),
    "buf": ("BUFx2_ASAP7_75t_R", ["A"]),
}
OUTPUT_PIN = "Y"
TIE = "0"
SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")


class PatchError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Size of each cell and the first rectangle of each of its pins, in microns."""
    masters = {}
    for path in paths:
        master = pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"box": None}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and in_port:
                    in_port = False
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
                elif in_port and words[0] == "RECT" and pin["box"] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin["box"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    return masters


def read_def(path):
    """Components, ports and net connections of a DEF; routing is skipped."""
    design = {"dbu": 1000, "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    section = None
    entry = []
    routing = False

    def close_entry():
        if not entry:
            return
        text = " ".join(entry)
        entry.clear()
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                design["components"][match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
        elif section == "PINS":
            match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["ports"][match[1]] = (int(match[2]), int(match[3]))
        elif section == "NETS":
            name = text.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            design["nets"][name] = pins
            for inst, pin in pins:
                design["pin_net"][(inst, pin)] = name

    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                close_entry()
                section = None
            elif stripped.startswith("- "):
                close_entry()
                entry.append(stripped)
                routing = section == "NETS" and "+" in stripped.split()
            elif not routing:
                entry.append(stripped)
                routing = section == "NETS" and "+" in stripped.split()
    return design


def oriented(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
    }.get(orient, (width / 2, height / 2))


def pin_location(design, masters, inst, pin):
    """Centre of an instance pin, or of a port, in microns."""
    dbu = design["dbu"]
    if inst == "PIN":
        x, y = design["ports"][pin]
        return (x / dbu, y / dbu)
    master_name, x, y, orient = design["components"][inst]
    master = masters.get(master_name)
    if master is None or pin not in master["pins"] or master["pins"][pin]["box"] is None:
        return (x / dbu, y / dbu)
    x1, y1, x2, y2 = master["pins"][pin]["box"]
    dx, dy = oriented(((x1 + x2) / 2, (y1 + y2) / 2), master["size"], orient)
    return (x / dbu + dx, y / dbu + dy)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Names(dict):
    """The layout's own (escaped) names, looked up by themselves or by their plain form."""

    def __init__(self, names):
        super().__init__({unescape(name): name for name in names})
        self.update({name: name for name in names})


def load_patch(path):
    with open(path) as source:
        patch = json.load(source)
    for key in ("gates", "connect"):
        if not isinstance(patch.get(key), list):
            raise PatchError("patch: %s is not a list" % key)
    return patch


def check_patch(patch, design, masters, nets, insts):
    outputs = {}
    for gate in patch["gates"]:
        for key in ("id", "kind", "pins", "output"):
            if key not in gate:
                raise PatchError("patch: gate %s has no %s" % (gate.get("id", "?"), key))
        if gate["kind"] not in KINDS:
            raise PatchError("patch: gate %s has kind %s, which no spare provides" % (gate["id"], gate["kind"]))
        inputs = KINDS[gate["kind"]][1]
        if sorted(gate["pins"]) != sorted(inputs):
            raise PatchError("patch: gate %s (%s) names pins %s, the cell has %s"
                             % (gate["id"], gate["kind"], " ".join(sorted(gate["pins"])), " ".join(inputs)))
        output = gate["output"]
        if output in outputs or output in nets:
            raise PatchError("patch: gate %s drives net %s, which already has a driver" % (gate["id"], output))
        outputs[output] = gate
    for gate in patch["gates"]:
        for pin, net in sorted(gate["pins"].items()):
            if net != TIE and net not in outputs and net not in nets:
                raise PatchError("patch: gate %s pin %s names net %s, which does not exist" % (gate["id"], pin, net))
    for gate in patch["gates"]:
        for name in gate.get("near", []):
            if name not in insts:
                raise PatchError("patch: gate %s is to go near %s, which does not exist" % (gate["id"], name))
    for link in patch["connect"]:
        inst = insts.get(link.get("instance"))
        if inst is None:
            raise PatchError("patch: instance %s does not exist" % link.get("instance"))
        master = masters.get(design["components"][inst][0])
        if master is None or link.get("pin") not in master["pins"]:
            raise PatchError("patch: instance %s has no pin %s" % (link["instance"], link.get("pin")))
        if link.get("net") not in outputs and link.get("net") not in nets:
            raise PatchError("patch: %s/%s is to go on net %s, which does not exist"
                             % (link["instance"], link["pin"], link.get("net")))
    return outputs


def spare_groups(design, masters, avoid=frozenset()):
    """Free spares by group and kind, with each group's centre and tie net; spares named in avoid are not free."""
    groups = {}
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, kind, index = match[1], match[2], int(match[3])
        entry = groups.setdefault(group, {"cells": [], "free": {}, "tie": "spare_%s_low" % group})
        entry["cells"].append(pin_location(design, masters, name, "L" if kind == "tielo" else OUTPUT_PIN))
        if kind not in KINDS or design["components"][name][0] != KINDS[kind][0]:
            continue
        output = design["pin_net"].get((name, OUTPUT_PIN))
        loads = [pin for pin in design["nets"].get(output, []) if pin != (name, OUTPUT_PIN)]
        if not loads and name not in avoid:
            entry["free"].setdefault(kind, []).append((index, name))
    for entry in groups.values():
        cells = entry["cells"]
        entry["centre"] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        for spares in entry["free"].values():
            spares.sort()
    return groups


def depths(patch, outputs):
    """Logic depth of each gate counted back from the register pins that the patch moves."""
    level = {}
    frontier = [link["net"] for link in patch["connect"] if link["net"] in outputs]
    depth = 0
    while frontier:
        following = []
        for net in frontier:
            gate = outputs[net]
            if gate["id"] in level:
                continue
            level[gate["id"]] = depth
            following.extend(net for net in gate["pins"].values() if net in outputs)
        frontier = following
        depth += 1
    return level


def assign(patch, design, masters, nets, insts, outputs, groups):
    """Takes each gate, those nearest the registers first, to the group closest to what it connects."""
    order = {gate["id"]: position for position, gate in enumerate(patch["gates"])}
    level = depths(patch, outputs)
    pending = sorted(patch["gates"], key=lambda gate: (level.get(gate["id"], len(order)), order[gate["id"]]))
    placed = {}
    nearest = {}

    def net_distance(centre, net):
        pins = design["nets"][net]
        if not pins:
            return 0.0
        return min(distance(centre, pin_location(design, masters, *pin)) for pin in pins)

    def anchors(gate):
        if gate.get("near"):
            return [pin_location(design, masters, insts[name], None) for name in gate["near"]]
        points = []
        for net in gate["pins"].values():
            if net in outputs and outputs[net]["id"] in placed:
                points.append(groups[placed[outputs[net]["id"]]]["centre"])
            elif net != TIE and net not in outputs:
                points.append(nets[net])
        for link in patch["connect"]:
            if link["net"] == gate["output"]:
                points.append(pin_location(design, masters, insts[link["instance"]], link["pin"]))
        for other in patch["gates"]:
            if gate["output"] in other["pins"].values() and other["id"] in placed:
                points.append(groups[placed[other["id"]]]["centre"])
        return points

    def cost(group, points):
        centre = groups[group]["centre"]
        total = 0.0
        for point in points:
            if isinstance(point, str):
                key = (group, point)
                if key not in nearest:
                    nearest[key] = net_distance(centre, point)
                total += nearest[key]
            else:
                total += distance(centre, point)
        return total

    for gate in pending:
        points = anchors(gate)
        candidates = [group for group in sorted(groups) if groups[group]["free"].get(gate["kind"])]
        if not candidates:
            raise PatchError("patch: gate %s needs a spare %s, and none is free" % (gate["id"], gate["kind"]))
        group = min(candidates, key=lambda group: (round(cost(group, points), 3), group))
        gate["spare"] = groups[group]["free"][gate["kind"]].pop(0)[1]
        gate["group"] = group
        placed[gate["id"]] = group


def write_outputs(patch, design, nets, insts, groups, out_dir):
    edits = []
    for gate in patch["gates"]:
        edits.append("net %s" % gate["output"])
        edits.append("connect %s %s %s" % (gate["spare"], OUTPUT_PIN, gate["output"]))
    for gate in patch["gates"]:
        tie = groups[gate["group"]]["tie"]
        for pin in KINDS[gate["kind"]][1]:
            net = gate["pins"][pin]
            target = tie if net == TIE else nets.get(net, net)
            if design["pin_net"].get((gate["spare"], pin)) != target:
                edits.append("connect %s %s %s" % (gate["spare"], pin, target))
    pins = []
    for link in patch["connect"]:
        inst = insts[link["instance"]]
        edits.append("connect %s %s %s" % (inst, link["pin"], nets.get(link["net"], link["net"])))
        pins.append("%s/%s" % (inst, link["pin"]))

    # A spare that an earlier patch used and whose output this patch leaves without a load is free again: its
    # inputs go back to its group's tie net, and so on back through the gates that fed only it.
    moved = {}
    for edit in edits:
        words = edit.split()
        if words[0] == "connect":
            moved[(words[1], words[2])] = words[3]
    used = {gate["spare"] for gate in patch["gates"]}

    def pins_on(net):
        return [pin for pin in design["nets"].get(net, []) if pin not in moved] + \
            [pin for pin, target in moved.items() if target == net]

    freed = []
    changing = True
    while changing:
        changing = False
        for name in sorted(design["components"]):
            match = SPARE_NAME.match(name)
            if not match or match[2] not in KINDS or name in used or name in freed:
                continue
            output = moved.get((name, OUTPUT_PIN), design["pin_net"].get((name, OUTPUT_PIN)))
            if output is None or output not in design["nets"]:
                continue
            before = [pin for pin in design["nets"][output] if pin != (name, OUTPUT_PIN)]
            after = [pin for pin in pins_on(output) if pin != (name, OUTPUT_PIN)]
            if not before or after:
                continue
            tie = groups[match[1]]["tie"] if match[1] in groups else "spare_%s_low" % match[1]
            for pin in KINDS[match[2]][1]:
                if moved.get((name, pin), design["pin_net"].get((name, pin))) != tie:
                    edits.append("connect %s %s %s" % (name, pin, tie))
                    moved[(name, pin)] = tie
            freed.append(name)
            changing = True

    os.makedirs(os.path.join(out_dir, "reports"), exist_ok=True)
    with open(os.path.join(out_dir, "eco_edits.txt"), "w") as out:
        out.write("".join(edit + "\n" for edit in edits))
    with open(os.path.join(out_dir, "eco_pins.txt"), "w") as out:
        out.write("".join(pin + "\n" for pin in pins))
    dbu = design["dbu"]
    with open(os.path.join(out_dir, "reports", "eco_spares.rpt"), "w") as out:
        out.write("%-8s %-6s %-20s %-20s %s\n" % ("gate", "kind", "spare", "cell", "origin (um)"))
        for gate in patch["gates"]:
            master, x, y, orient = design["components"][gate["spare"]]
            out.write("%-8s %-6s %-20s %-20s %.3f %.3f %s\n"
                      % (gate["id"], gate["kind"], gate["spare"], master, x / dbu, y / dbu, orient))
        for name in freed:
            out.write("freed    %-6s %-20s %s, inputs tied again\n"
                      % (SPARE_NAME.match(name)[2], name, design["components"][name][0]))
    return edits, freed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF of the stepping that holds the spares")
    parser.add_argument("patch", help="patch in JSON")
    parser.add_argument("out_dir", help="folder for the edits, the moved register pins and the report")
    parser.add_argument("lefs", nargs="+", help="technology and cell LEFs")
    parser.add_argument("--avoid", help="file of spares to leave free, one a line")
    args = parser.parse_args()
    avoid = set()
    if args.avoid:
        with open(args.avoid) as names:
            avoid = {line.strip() for line in names if line.strip()}

    masters = read_lef(args.lefs)
    design = read_def(args.layout)
    nets = Names(design["nets"])
    insts = Names(design["components"])
    try:
        patch = load_patch(args.patch)
        outputs = check_patch(patch, design, masters, nets, insts)
        groups = spare_groups(design, masters, avoid)
        if not groups:
            raise PatchError("patch: %s holds no spare cells" % args.layout)
        assign(patch, design, masters, nets, insts, outputs, groups)
    except PatchError as error:
        sys.exit(str(error))
    edits, freed = write_outputs(patch, design, nets, insts, groups, args.out_dir)
    print("eco: %d gates on spares in groups %s, %d edits%s%s"
          % (len(patch["gates"]), " ".join(sorted({gate["group"] for gate in patch["gates"]})), len(edits),
             ", %d spares left out" % len(avoid) if avoid else "",
             ", %d spares freed (%s)" % (len(freed), " ".join(freed)) if freed else ""))


if __name__ == "__main__":
    main()
