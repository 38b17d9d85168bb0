"""Stepping C's patch above the trees of w9_add and w9_return_update."""
import argparse
import itertools
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base
import eco_spares
from eco_patch import PatchError, log

REGISTERS = {
    "add": r"^u_merge\.w9_add\$",
    "update": r"^u_merge\.w9_return_update\$",
    "known": r"^u_merge\.w9_state\\\[69\\\]\$",
    "return": r"^u_merge\.w9_return\$",
}
COUNTER = re.compile(r"u_update_queue\.credits\\\[\d+\\\]\$")
COUNTER_BIT0 = re.compile(r"u_update_queue\.credits\\\[0\\\]\$")
PREFIX = "eco_r_"


class Fanout:
    def __init__(self, design):
        self.design = design
        self.readers = {}
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs:
                    self.readers.setdefault(net, []).append((name, pin))


# a wrong patch for the check's own test: the moved pins whose cells reach only the named changed points
def leave_out(design, connect, changed, pattern):
    fanout = Fanout(design)
    names = {key[1]: key for key in changed if key[0] != "port"}
    kept = []
    for item in connect:
        reached = set()
        seen = set()
        stack = [item["instance"]]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name in names:
                reached.add(name)
            cell, pins = design.instances[name]
            if cell.kind != "logic" and name != item["instance"]:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    stack.extend(reader for reader, _ in fanout.readers.get(net, []))
        if not reached or not all(re.search(pattern, name) for name in reached):
            kept.append(item)
    if len(kept) == len(connect):
        raise PatchError(f"no moved pin reaches only points matching {pattern}")
    return kept


def verify(final, new, cells, constants, gates, connect, arguments, changed):
    patched = base.apply_patch(final, gates, connect)
    design_p = base.Design(patched, cells, "patched", constants)
    design_b = base.Design(new, cells, "new", constants)
    points = base.compare_designs(design_p, design_b, {"scan_out"})
    proofs = base.prove(design_p, design_b, changed, arguments.proof_nodes)
    differences = base.simulate_rounds(design_p, design_b, points, f"{arguments.seed}/check",
                                       arguments.check_rounds, arguments.width)
    disproven = [key for key, verdict in proofs.items() if verdict is False]
    undecided = [key for key, verdict in proofs.items() if verdict is None]
    if disproven or differences:
        log(f"check: {len(disproven)} changed points disproven, {len(differences)} points differ on the vectors")
        keys = sorted(set(disproven) | set(differences), key=base.describe)
        raise PatchError(f"the patched netlist differs from the new netlist at {len(keys)} points: "
                         + ", ".join(base.describe(key) for key in keys[:10]))
    if undecided:
        raise PatchError("the proof is undecided at " + ", ".join(base.describe(key) for key in undecided[:10]))
    remaining = sorted((key for key in points if key not in proofs), key=lambda key: (base.cone_level(design_b, key), key))
    outcome = base.prove(design_p, design_b, remaining, arguments.point_nodes, arguments.proof_steps)
    wrong = [key for key, verdict in outcome.items() if verdict is False]
    if wrong:
        raise PatchError("the proof finds the patched netlist different at "
                         + ", ".join(base.describe(key) for key in wrong[:10]))
    proven = sum(1 for verdict in list(outcome.values()) + list(proofs.values()) if verdict)
    return {
        "vectors": arguments.check_rounds * arguments.width,
        "points_compared": len(points),
        "points_mismatched": 0,
        "changed_points_proven": len(proofs),
        "points_proven": proven,
        "points_over_node_limit": sum(1 for verdict in outcome.values() if verdict is None),
        "points_past_step_budget": len(remaining) - len(outcome),
        "method": "BDD proof at every point that the patch changes, random simulation at every compare point, "
                  "BDD proof at the other points as the step budget allows",
    }, patched


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new stepping")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--out", help="patch to write")
    parser.add_argument("--report", help="readable table of the patch")
    parser.add_argument("--check", help="prove a given patch against the new netlist instead of writing one")
    parser.add_argument("--leave-out", help="with --check, leave on their old nets the moved pins that reach "
                        "only the changed points matching this pattern")
    parser.add_argument("--seed", default="tomato-sra")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--check-rounds", type=int, default=16)
    parser.add_argument("--proof-nodes", type=int, default=500000)
    parser.add_argument("--point-nodes", type=int, default=8000)
    parser.add_argument("--proof-steps", type=int, default=12000000)
    return parser.parse_args()


class Layout:
    def __init__(self, arguments):
        sys.setrecursionlimit(20000)
        self.final = base.Netlist(arguments.final)
        self.new = base.Netlist(arguments.new)
        wanted = {cell for _, cell, _ in self.final.instances + self.new.instances} \
            | {cell for cell, _ in base.SPARE_CELLS.values()}
        self.cells = base.read_liberty(arguments.liberty_dir, wanted)
        self.constants = {"scan_en": 0}
        self.design_a = base.Design(self.final, self.cells, "final", self.constants)
        self.design_b = base.Design(self.new, self.cells, "new", self.constants)
        self.fanout = Fanout(self.design_a)
        self.points = base.compare_designs(self.design_a, self.design_b, {"scan_out"})
        self.cones = {}
        self.layout = eco_spares.read_def(arguments.def_path)

    # where a cell lies, and how far a net's driver is from a point (a patch net counts as far)
    def place(self, name):
        components = self.layout["components"]
        entry = components.get(name) or components.get(name.replace("$", "\\$"))
        if entry is None:
            raise PatchError(f"{name} is not in the layout")
        return entry[1] / self.layout["dbu"], entry[2] / self.layout["dbu"]

    def distance(self, point, net):
        driver = self.design_a.drivers.get(net)
        if not driver or driver[0] == "port":
            return 1e9
        x, y = self.place(driver[0])
        return abs(x - point[0]) + abs(y - point[1])

    # a driver of drive 1 or less counts as 60 um further, to keep new loads off the tree's weak leaves
    def weakness(self, net):
        driver = self.design_a.drivers.get(net)
        if not driver or driver[0] == "port":
            return 0
        strength = re.search(r"x(\d+)_", self.design_a.instances[driver[0]][0].name)
        return 60 if not strength or int(strength.group(1)) <= 1 else 0

    def register(self, pattern):
        found = [name for name in self.design_a.instances if re.search(pattern, name)]
        if len(found) != 1 or "QN" not in self.design_a.instances[found[0]][1]:
            raise PatchError(f"no single register with QN matches {pattern}: {found}")
        return found[0], self.design_a.instances[found[0]][1]["QN"]

    # compare points that a net reaches through logic
    def cone(self, net):
        if net in self.cones:
            return self.cones[net]
        self.cones[net] = frozenset()
        found = set()
        for name, pin in self.fanout.readers.get(net, []):
            cell, pins = self.design_a.instances[name]
            if cell.kind == "logic":
                for output, value in pins.items():
                    if output.split("[")[0] in cell.outputs:
                        found |= self.cone(value)
            elif cell.kind == "flop":
                found.add((("reg", name), pin))
            elif cell.kind == "gate":
                found.add((("gate", name), pin))
            else:
                found.add((("macro", name, pin), pin))
        self.cones[net] = frozenset(found)
        return self.cones[net]

    def pin_cone(self, name, pin):
        cell, pins = self.design_a.instances[name]
        if cell.kind != "logic":
            return frozenset({(("reg", name) if cell.kind == "flop" else (cell.kind, name), pin)})
        found = set()
        for output, value in pins.items():
            if output.split("[")[0] in cell.outputs:
                found |= self.cone(value)
        return frozenset(found)


# Loads are sorted by the compare points that they reach: a load whose points all keep their function keeps
# the old one, a load whose points all change takes the new one. Scan-in pins keep the old function, and so do
# loads that reach only the update credit counter, whose two terms are joined with the size-known return apart.
def classify(layout, changed, name, pin):
    if pin == "SI":
        return "old"
    reached = {key for key, point_pin in layout.pin_cone(name, pin) if point_pin != "SI"}
    touched = reached & changed
    if not touched or all(COUNTER.search(key[1]) for key in touched):
        return "old"
    if touched == reached:
        return "new"
    return "mixed"


def patch_net(name):
    return f"{PREFIX}{name}"


class Patch:
    def __init__(self):
        self.gates = []
        self.connect = []
        self.reasons = {}

    def gate(self, name, kind, pins, reason, near=None):
        output = f"{PREFIX}{name}"
        self.gates.append({"id": f"r_{name}", "kind": kind, "pins": pins, "output": output, "reason": reason})
        if near:
            self.gates[-1]["near"] = near
        return output

    def move(self, instance, pin, net, reason):
        self.connect.append({"instance": instance, "pin": pin, "net": net, "reason": reason})


TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


# every net of a register's tree of buffers and inverters with its sense against the root, and its cells
def tree(layout, root):
    nets = {root: 0}
    cells = set()
    stack = [root]
    while stack:
        net = stack.pop()
        for name, pin in layout.fanout.readers.get(net, []):
            cell, pins = layout.design_a.instances[name]
            if pin == "A" and TREE_CELL.match(cell.name) and list(cell.inputs) == ["A"] and "Y" in pins:
                cells.add(name)
                nets[pins["Y"]] = nets[net] ^ ("INV" in cell.name)
                stack.append(pins["Y"])
    return nets, cells


def tree_of(layout, root):
    nets, cells = tree(layout, root)
    driver_input = {}
    for name in cells:
        _, pins = layout.design_a.instances[name]
        driver_input[pins["Y"]] = (name, pins["A"])
    children = {}
    for net in nets:
        for name, pin in layout.fanout.readers.get(net, []):
            children.setdefault(net, []).append((name, pin, name in cells and pin == "A"))
    return nets, cells, children


# The tree of one register carries the new function from its root; subtrees whose loads all keep the old
# function go back onto the old net, and old loads left on new nets move off with the polarity that they had.
def patch_tree(layout, patch, changed, label, root, new_root, old_sources, mixed, carrying):
    nets, cells, children = tree_of(layout, root)
    kinds = {}

    def subtree(net):
        if net in kinds:
            return kinds[net]
        found = set()
        for name, pin, is_tree in children.get(net, []):
            if is_tree:
                found |= subtree(layout.design_a.instances[name][1]["Y"])
            else:
                found.add(classify(layout, changed, name, pin))
        kinds[net] = found
        return found

    subtree(root)
    summary = {"tree_cells": len(cells), "loads": 0, "old_loads_moved": 0, "subtrees_kept_old": 0}

    def visit(net, carries_new):
        for name, pin, is_tree in sorted(children.get(net, [])):
            polarity = nets[net]
            if is_tree:
                output = layout.design_a.instances[name][1]["Y"]
                if subtree(output) == {"old"}:
                    if carries_new:
                        patch.move(name, pin, old_sources[polarity],
                                   f"{label} tree: subtree {output} keeps the old function")
                        summary["subtrees_kept_old"] += 1
                    continue
                if net == root:
                    patch.move(name, pin, new_root, f"{label} tree: root buffer takes the new function")
                if nets[output]:
                    carrying.append(output)
                visit(output, True)
                continue
            summary["loads"] += 1
            kind = classify(layout, changed, name, pin)
            if kind == "old" and carries_new:
                patch.move(name, pin, old_sources[polarity],
                           f"{label} tree: load keeps the old function ({'true' if polarity else 'QN'} polarity)")
                summary["old_loads_moved"] += 1
            elif kind == "new" and not carries_new:
                patch.move(name, pin, new_root, f"{label} tree: load on the register takes the new function")
            elif kind == "mixed":
                mixed.append((label, net, polarity, name, pin, carries_new))

    visit(root, False)
    return summary


def patch_input(layout, patch, key, arguments):
    design_a, design_b = layout.design_a, layout.design_b
    name = key[1]
    old = design_a.instances[name][1]["D"]
    target = design_b.targets[key][2]
    family = re.sub(r"\\\[\d+\\\]\$.*", "", name)
    registers = [other for other in design_a.instances if other.startswith(family) and "D" in design_a.instances[other][1]]
    cone = base.fan_in(design_a, [design_a.instances[other][1]["D"] for other in registers])
    nets = sorted(net for net in design_a.drivers if net in cone)
    samples_a = base.Samples(design_a, nets, arguments.width)
    samples_b = base.Samples(design_b, [target], arguments.width)
    base.simulate_rounds(design_a, design_b, {}, f"{arguments.seed}/input", 32, arguments.width,
                         hook=lambda index, a, b: (samples_a.add(index, a), samples_b.add(index, b)))
    full = samples_a.full
    wanted = samples_b.values[target]
    before = samples_a.values[old]
    added = wanted & ~before
    if wanted & before != before or not added:
        raise PatchError(f"{base.describe(key)}: the new input is not the old one with terms added")
    for net in nets:
        if samples_a.values[net] == wanted:
            patch.move(name, "D", net, "the layout already holds the new input")
            log(f"{base.describe(key)} takes {net}")
            return
    factors = []
    for net in nets:
        for inverted in (False, True):
            value = samples_a.values[net] ^ (full if inverted else 0)
            if value & added == added:
                factors.append((net, inverted, value))
    log(f"{base.describe(key)}: {bin(added).count('1')} sampled vectors add a term; {len(factors)} nets cover them")
    label = re.sub(r"[^a-z0-9]+", "_", name.split(".")[-1].split("$")[0].lower()).strip("_")
    tried = 0
    for size in (1, 2, 3, 4):
        for combination in itertools.combinations(factors, size):
            product = full
            for _, _, value in combination:
                product &= value
            if product & ~wanted or len({net for net, _, _ in combination}) < size:
                continue
            tried += 1
            if tried > 200:
                raise PatchError(f"{base.describe(key)}: 200 ANDs of nets of the layout fit the samples, none proven")
            gates, connect = list(patch.gates), list(patch.connect)
            trial = Patch()
            trial.gates, trial.connect = gates, connect
            term_gates(trial, label, combination, old, name)
            patched = base.apply_patch(layout.final, trial.gates, trial.connect)
            design_p = base.Design(patched, layout.cells, "patched", layout.constants)
            if base.prove(design_p, design_b, [key], arguments.proof_nodes).get(key):
                patch.gates, patch.connect = trial.gates, trial.connect
                log(f"{base.describe(key)}: old input OR " + " AND ".join(
                    f"{'NOT ' if inverted else ''}{net}" for net, inverted, _ in combination)
                    + f", proven after {tried} candidates")
                return
    raise PatchError(f"{base.describe(key)}: no AND of up to four nets of the layout gives the added term "
                     f"({tried} candidates)")


def term_gates(patch, label, combination, old, name):
    literals = []
    for index, (net, inverted, _) in enumerate(combination):
        if inverted:
            net = patch.gate(f"{label}_not_{index}", "inv", {"A": net}, f"complement of {net}")
        literals.append(net)
    while len(literals) > 2:
        partial = patch.gate(f"{label}_and_{len(literals)}_n", "nand2", {"A": literals[0], "B": literals[1]},
                             "two factors of the added term")
        literals = [patch.gate(f"{label}_and_{len(literals)}", "inv", {"A": partial}, "two factors of the added term")] \
            + literals[2:]
    if len(literals) == 1:
        literals = literals * 2
    joined = patch.gate(f"{label}_n", "aoi21", {"A1": literals[0], "A2": literals[1], "B": old},
                        "old input OR the added term, inverted")
    patch.move(name, "D", patch.gate(label, "inv", {"A": joined}, "old input OR the added term"),
               "the register's input takes the added term")


def mismatches(layout, gates, connect, arguments, rounds=2):
    patched = base.apply_patch(layout.final, gates, connect)
    design_p = base.Design(patched, layout.cells, "patched", layout.constants)
    points = base.compare_designs(design_p, layout.design_b, {"scan_out"})
    return base.simulate_rounds(design_p, layout.design_b, points, f"{arguments.seed}/root", rounds, arguments.width)


def write_report(path, layout, result):
    lines = ["Registers and roots"]
    for key, entry in result["registers"].items():
        lines.append(f"  {key:8s} {entry['register']}, output {entry['output']}")
    for label, summary in result["trees"].items():
        lines.append(f"  {label} tree: " + ", ".join(f"{value} {name.replace('_', ' ')}"
                                                    for name, value in summary.items()))
    lines += ["", "Gates (spare kind, inputs, output, function)"]
    for gate in result["gates"]:
        inputs = " ".join(f"{pin}={net}" for pin, net in sorted(gate["pins"].items()))
        lines.append(f"  {gate['id']:34s} {gate['kind']:6s} {inputs} -> {gate['output']}: {gate['reason']}")
    lines += ["", "Moved pins (pin, old net -> new net, reason)"]
    for item in result["connect"]:
        _, pins = layout.design_a.instances[item["instance"]]
        lines.append(f"  {item['instance']}/{item['pin']}, {pins.get(item['pin'], '-')} -> {item['net']}: "
                     f"{item['reason']}")
    check = result["check"]
    lines += ["", f"Proof: {check['changed_points_proven']} changed points proven by BDD, {check['points_proven']} of "
              f"{check['points_compared']} compare points proven, the rest simulated on {check['vectors']} vectors "
              "without a mismatch"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    arguments = options()
    started = time.time()
    layout = Layout(arguments)
    design_a = layout.design_a
    differences = base.simulate_rounds(design_a, layout.design_b, layout.points, f"{arguments.seed}/find", 8,
                                       arguments.width)
    changed = set(differences)
    log(f"read in {time.time() - started:.1f} s: {len(changed)} changed points of {len(layout.points)}")

    if arguments.check:
        patch = json.loads(Path(arguments.check).read_text())
        connect = patch["connect"]
        if arguments.leave_out:
            connect = leave_out(design_a, connect, differences, arguments.leave_out)
            log(f"check: {len(patch['connect']) - len(connect)} of {len(patch['connect'])} moved pins left on their "
                f"old nets, those that reach only points matching {arguments.leave_out}")
        check, _ = verify(layout.final, layout.new, layout.cells, layout.constants, patch["gates"], connect,
                          arguments, sorted(changed, key=base.describe))
        log(f"check: {arguments.check} is proven equal to {arguments.new} ({check['points_proven']} of "
            f"{check['points_compared']} points proven)")
        return
    if not arguments.out:
        raise PatchError("--out or --check is needed")

    registers = {key: layout.register(pattern) for key, pattern in REGISTERS.items()}
    add_n = registers["add"][1]
    update_n = registers["update"][1]
    known_n = registers["known"][1]
    patch = Patch()

    # New selects, in the QN polarity of the roots. The select is formed between the three registers that launch
    # it, so that the two of drive 1 see a short wire, and w9_add's old loads hang on a buffer of their own.
    select = patch.gate("connection_only", "oai21", {"A1": update_n, "A2": known_n, "B": add_n},
                        "w9_add OR (w9_return_update AND w9_state[69]), the connection's update alone",
                        near=[registers["update"][0], registers["known"][0], registers["add"][0]])
    root = patch.gate("connection_only_n", "inv", {"A": select}, "root of w9_add's tree, QN polarity")
    add_held = patch.gate("add_held", "buf", {"A": add_n}, "w9_add, QN polarity, for old loads of QN polarity")
    update = patch.gate("return_update", "inv", {"A": update_n}, "w9_return_update, true polarity",
                        near=[registers["update"][0]])
    stream_n = patch.gate("stream_update_n", "nand2", {"A": update, "B": known_n},
                          "root of w9_return_update's tree: NOT (w9_return_update AND NOT w9_state[69])")
    add = patch.gate("add", "inv", {"A": add_n}, "w9_add, true polarity, for old loads of true polarity")
    known = next((pins["Y"] for name, pin in layout.fanout.readers.get(known_n, [])
                  for cell, pins in [design_a.instances[name]] if cell.name.startswith("INV") and "Y" in pins), None)
    if known is None:
        known = patch.gate("known", "inv", {"A": known_n}, "w9_state[69], true polarity")
    size_known_n = patch.gate("size_known_n", "nand2", {"A": update, "B": known},
                              "NOT (w9_return_update AND w9_state[69]), for the counter's terms")

    mixed = []
    carrying = {"w9_add": [select], "w9_return_update": []}
    summaries = {
        "w9_add": patch_tree(layout, patch, changed, "w9_add", add_n, root, {0: add_held, 1: add}, mixed,
                             carrying["w9_add"]),
        "w9_return_update": patch_tree(layout, patch, changed, "w9_return_update", update_n, stream_n,
                                       {0: update_n, 1: update}, mixed, carrying["w9_return_update"]),
    }
    for label, summary in summaries.items():
        log(f"{label}: {summary}")
    roots = sorted((item for item in patch.connect if item["net"] == root), key=lambda item: layout.place(item["instance"]))
    for index in range(2, len(roots), 2):
        extra = patch.gate(f"connection_only_n_{index // 2}", "inv", {"A": select},
                           "root of w9_add's tree, QN polarity, for two more of its root loads")
        for item in roots[index:index + 2]:
            item["net"] = extra

    # A gate of the tree that feeds loads of both functions keeps the old one, and its loads of the new function
    # take a copy of it from the new select (an AND2 of the root with an inverted register: NOR2 of the select
    # and the register's own output).
    copies = 0
    taken = {}
    for label, net, polarity, name, pin, carries_new in mixed:
        cell, pins = design_a.instances[name]
        outputs = [value for output, value in pins.items() if output.split("[")[0] in cell.outputs]
        loads = [(reader, reader_pin) for value in outputs for reader, reader_pin in layout.fanout.readers.get(value, [])]
        kinds = {(reader, reader_pin): classify(layout, changed, reader, reader_pin) for reader, reader_pin in loads}
        if "old" not in kinds.values():
            log(f"{name} ({cell.name}) reaches points of both functions through loads of the new one; it takes the "
                "new function")
            if not carries_new:
                patch.move(name, pin, root if label == "w9_add" else stream_n,
                           f"{label} tree: load on the register takes the new function")
            continue
        other = [other_pin for other_pin in cell.inputs if other_pin != pin]
        if not (cell.name.startswith("AND2") and polarity == 0 and label == "w9_add" and len(other) == 1):
            raise PatchError(f"{name} ({cell.name}) feeds loads of both functions and is no AND2 of w9_add's QN "
                             "polarity, so no copy is written for it")
        source = pins[other[0]]
        complement = None
        while complement is None:
            driver = design_a.drivers.get(source)
            if not driver or driver[0] == "port":
                break
            source_cell, source_pins = design_a.instances[driver[0]]
            if source_cell.name.startswith("INV"):
                complement = source_pins["A"]
            elif source_cell.name.startswith(("BUF", "HB")):
                source = source_pins["A"]
            else:
                break
        if complement is None:
            complement = patch.gate(f"complement_{copies}", "inv", {"A": pins[other[0]]},
                                    f"complement of {name}.{other[0]}")
        place = layout.place(name)
        nearest = min(carrying["w9_add"], key=lambda net: (layout.distance(place, net) + layout.weakness(net)
                                                            + 40 * taken.get(net, 0), net))
        taken[nearest] = taken.get(nearest, 0) + 1
        copy = patch.gate(f"copy_{copies}", "nor2", {"A": nearest, "B": complement},
                          f"copy of {name} with the new select, for its update-queue loads")
        copies += 1
        patch.move(name, pin, add_held, f"{label} tree: {name} feeds both functions and keeps the old one")
        for (reader, reader_pin), kind in sorted(kinds.items()):
            if kind != "old":
                patch.move(reader, reader_pin, copy, f"load of {name} takes the new function from its copy")

    left = mismatches(layout, patch.gates, patch.connect, arguments)
    log(f"the trees alone: {len(left)} compare points differ on the vectors: "
        + ", ".join(base.describe(key) for key in sorted(left, key=base.describe)[:12]))

    # the reservation's bit 0 joined with the size-known return, found by proof in the cone of counter bit 0
    counter = sorted(name for name in design_a.instances if COUNTER.search(name))
    counter_keys = [("reg", name) for name in counter]
    bit0 = base.fan_in(design_a, [design_a.instances[name][1]["D"] for name in counter if COUNTER_BIT0.search(name)])
    cone_all = base.fan_in(design_a, [design_a.instances[name][1]["D"] for name in counter])
    moved = {(item["instance"], item["pin"]) for item in patch.connect}

    def cone_readers(net):
        found = []
        for name, pin in layout.fanout.readers.get(net, []):
            cell, pins = design_a.instances[name]
            if cell.kind == "logic" and any(pins.get(output) in cone_all for output in cell.outputs):
                found.append((name, pin))
        return found

    # term OR size-known = NAND2(NOT term, NOT size-known)
    def joined(term, positive, name, reason):
        gates = []
        inverse = term
        if positive:
            inverse = patch_net(f"{name}_n")
            gates.append({"id": f"r_{name}_n", "kind": "inv", "pins": {"A": term}, "output": inverse,
                          "reason": f"{reason}, inverted"})
        output = patch_net(name)
        gates.append({"id": f"r_{name}", "kind": "nand2", "pins": {"A": inverse, "B": size_known_n},
                      "output": output, "reason": f"{reason} OR the size-known return"})
        if not positive:
            gates.append({"id": f"r_{name}_out", "kind": "inv", "pins": {"A": output}, "output": f"{output}_n",
                          "reason": f"{reason} joined, inverted"})
            output = f"{output}_n"
        moves = [{"instance": reader, "pin": pin, "net": output,
                  "reason": f"credit counter reads the joined {reason}"}
                 for reader, pin in cone_readers(term) if (reader, pin) not in moved]
        return gates, moves

    # the give-back term, w9_return AND NOT w9_return_update, by its value on the sampled vectors
    return_n = registers["return"][1]
    cone_nets = [net for net in design_a.drivers if net in cone_all]
    samples = base.Samples(design_a, cone_nets + [return_n, update_n], arguments.width)
    base.simulate_rounds(design_a, design_a, {}, f"{arguments.seed}/terms", 4, arguments.width,
                         hook=lambda index, values, _: samples.add(index, values))
    full = samples.full
    give_back = (full ^ samples.values[return_n]) & samples.values[update_n]
    matches = sorted((design_a.level.get(net, 0), net, value == give_back) for net, value in samples.values.items()
                     if net in cone_all and value in (give_back, full ^ give_back))
    if not matches:
        raise PatchError("no net of the counter's cone carries the give-back term")
    _, give_back_net, give_back_positive = matches[0]
    log(f"give-back term on {give_back_net}{'' if give_back_positive else ' (inverted)'}")
    give_gates, give_moves = joined(give_back_net, give_back_positive, "give_back", "give-back term")

    # the reservation term, by proof among the nets of the cone of bit 0, nearest the register first
    found = None
    candidates = sorted((design_a.level.get(net, 0), net) for net in bit0 if net in design_a.gates
                        and net != give_back_net and cone_readers(net))
    for _, net in sorted(candidates, reverse=True):
        for positive in (True, False):
            gates, moves = joined(net, positive, "reserve", "reservation bit 0")
            all_moves = give_moves + moves
            if {(item["instance"], item["pin"]) for item in all_moves} & moved:
                continue
            patched = base.apply_patch(layout.final, patch.gates + give_gates + gates, patch.connect + all_moves)
            design_p = base.Design(patched, layout.cells, "patched", layout.constants)
            outcome = base.prove(design_p, layout.design_b, counter_keys, arguments.proof_nodes)
            if all(outcome.get(key) for key in counter_keys):
                found = gates, all_moves, net, positive
                break
        if found:
            break
    if not found:
        raise PatchError(f"no net of the cone of counter bit 0 ({len(candidates)} tried) joined with the size-known "
                         "return makes the counter equal to the new netlist")
    gates, moves, reserve_net, positive = found
    patch.gates += give_gates + gates
    patch.connect += moves
    log(f"reservation term on {reserve_net}{'' if positive else ' (inverted)'}; {len(moves)} counter pins moved")

    # Points left, the identity's bit 0 among them, are set at their register's input: from a net of the layout
    # that already holds the new function, or from the old input OR an AND of up to three nets of the layout
    # (the address decode and the request's qualifiers), found on the samples and proven with the whole patch.
    left = mismatches(layout, patch.gates, patch.connect, arguments)
    for key in sorted(left, key=base.describe):
        if key[0] != "reg" or COUNTER.search(key[1]):
            raise PatchError(f"{base.describe(key)} still differs after the trees and the counter's terms")
        patch_input(layout, patch, key, arguments)

    # gates that no moved pin reads go
    needed = {item["net"] for item in patch.connect}
    by_output = {gate["output"]: gate for gate in patch.gates}
    stack = list(needed)
    while stack:
        for value in by_output.get(stack.pop(), {"pins": {}})["pins"].values():
            if value not in needed:
                needed.add(value)
                stack.append(value)
    patch.gates = [gate for gate in patch.gates if gate["output"] in needed]

    left = mismatches(layout, patch.gates, patch.connect, arguments)
    log(f"after the trees: {len(left)} compare points differ on the vectors: "
        + ", ".join(base.describe(key) for key in sorted(left, key=base.describe)[:12]))
    if left:
        raise PatchError(f"{len(left)} compare points still differ from the new netlist")

    check, _ = verify(layout.final, layout.new, layout.cells, layout.constants, patch.gates, patch.connect,
                             arguments, sorted(changed, key=base.describe))
    usage = {}
    for gate in patch.gates:
        usage[gate["kind"]] = usage.get(gate["kind"], 0) + 1
    check["spare_kinds_used"] = usage
    result = {
        "changed_points": sorted(base.describe(key) for key in changed),
        "registers": {key: {"register": name, "output": net} for key, (name, net) in registers.items()},
        "trees": summaries,
        "gates": patch.gates,
        "connect": patch.connect,
        "check": check,
    }
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    if arguments.report:
        write_report(arguments.report, layout, result)
    log(f"root patch: {len(patch.gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(usage.items()))}), "
        f"{len(patch.connect)} pins moved; {check['changed_points_proven']} changed points proven, "
        f"{check['points_proven']} of {check['points_compared']} points proven")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
