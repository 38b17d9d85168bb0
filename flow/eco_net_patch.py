import argparse
import json
import pickle
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base
from eco_patch import PatchError, log

TREE_CELL = re.compile(r"^(BUF|HB|INV)")
SCAN_PIN = "SI"
MUX_CELL = "AO22x1_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
OPERATIONS = ("or", "and", "andnot", "ornot", "xor")


def options():
    parser = argparse.ArgumentParser(description="Logic patch of a metal-only ECO at the nets where the new "
                                                 "netlist first differs")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new stepping")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--out", help="patch to write")
    parser.add_argument("--check", help="prove a given patch against the new netlist instead of deriving one")
    parser.add_argument("--leave-out", help="with --check, leave on their old nets the moved pins that reach "
                                            "only changed points matching this expression")
    parser.add_argument("--netlist-out", help="the final netlist with the patch, as Verilog")
    parser.add_argument("--seed", default="tomato-sra")
    parser.add_argument("--cache", help="file that keeps the choice of loads between runs")
    parser.add_argument("--prefix", default="eco_c_", help="start of the names of the patch's nets and gates")
    parser.add_argument("--width", type=int, default=4096, help="vectors a simulation round")
    parser.add_argument("--find-rounds", type=int, default=8)
    parser.add_argument("--sample-rounds", type=int, default=4)
    parser.add_argument("--select-rounds", type=int, default=1)
    parser.add_argument("--check-rounds", type=int, default=16)
    parser.add_argument("--mend-rounds", type=int, default=40)
    parser.add_argument("--point-limit", type=int, default=12,
                        help="changed points left over that may be patched at their own inputs")
    parser.add_argument("--buffer-loads", type=int, default=4,
                        help="loads of one net above which a spare buffer drives them")
    parser.add_argument("--proof-nodes", type=int, default=500000, help="BDD node limit at a changed point")
    parser.add_argument("--point-nodes", type=int, default=8000, help="BDD node limit at any other point")
    parser.add_argument("--proof-steps", type=int, default=12000000, help="BDD steps for the other points")
    return parser.parse_args()


# readers of every net, and the buffer and inverter trees below a net
class Fanout:
    def __init__(self, design):
        self.design = design
        self.readers = {}
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs:
                    self.readers.setdefault(net, []).append((name, pin))

    def tree_driver(self, net):
        driver = self.design.drivers.get(net)
        if not driver or driver[0] == "port":
            return None
        cell, pins = self.design.instances[driver[0]]
        if TREE_CELL.match(cell.name) and list(cell.inputs) == ["A"] and "A" in pins:
            return driver[0], pins["A"], cell.name.startswith("INV")
        return None

    def root(self, net):
        polarity = 0
        while True:
            step = self.tree_driver(net)
            if step is None:
                return net, polarity
            _, net, inverting = step
            polarity ^= inverting

    # every net of the tree with its sense against the root, and the tree's own cells
    def tree(self, root):
        nets = {root: 0}
        cells = set()
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in self.readers.get(net, []):
                cell, pins = self.design.instances[name]
                if pin == "A" and TREE_CELL.match(cell.name) and list(cell.inputs) == ["A"] and "Y" in pins:
                    cells.add(name)
                    nets[pins["Y"]] = nets[net] ^ cell.name.startswith("INV")
                    stack.append(pins["Y"])
        return nets, cells


class Root:
    def __init__(self, net, node, operation, frontier):
        self.net = net
        self.node = node
        self.operation = operation
        self.frontier = frontier
        self.nets = {}
        self.cells = set()


# the final netlist with two-way selects ahead of every candidate pin, one for each candidate that reaches it
# The patch's inputs come from a copy of their cones, so that no choice of selects closes a loop; the final
# netlist is proven without the copy.
def muxed_netlist(netlist, moves, gates, design, shadowed):
    patched = base.apply_patch(netlist, [], [])
    patched.ports = dict(netlist.ports)
    instances = []
    selects = {}
    shadow = lambda net: f"eco_shadow_{net}" if net in shadowed else net
    for name, cell, connections in patched.instances:
        if name in design.instances and any(bits[0] in shadowed for pin, bits in connections.items()
                                            if pin.split("[")[0] in design.instances[name][0].outputs):
            outputs = design.instances[name][0].outputs
            instances.append((f"eco_shadow_{name}", cell,
                              {pin: [f"eco_shadow_{bit}" if pin.split("[")[0] in outputs else shadow(bit)
                                     for bit in bits] for pin, bits in connections.items()}))
    for name, cell, connections in patched.instances:
        connections = dict(connections)
        for pin in list(connections):
            for unit, new_net in moves.get((name, pin), []):
                select = f"eco_select_{unit}"
                if select not in selects:
                    patched.ports[select] = "input"
                    selects[select] = f"eco_select_low_{unit}"
                    instances.append((f"eco_select_inverter_{unit}", INVERTER_CELL,
                                      {"A": [select], "Y": [selects[select]]}))
                old = connections[pin][0]
                mux_net = f"eco_mux_{len(instances)}"
                instances.append((f"eco_mux_cell_{len(instances)}", MUX_CELL,
                                  {"A1": [select], "A2": [new_net], "B1": [selects[select]], "B2": [old],
                                   "Y": [mux_net]}))
                connections[pin] = [mux_net]
        instances.append((name, cell, connections))
    for gate in gates:
        cell, _ = base.SPARE_CELLS[gate["kind"]]
        connections = {pin: ["1'b0" if net == "0" else shadow(net)] for pin, net in gate["pins"].items()}
        connections["Y"] = [gate["output"]]
        instances.append((f"eco_{gate['id']}", cell, connections))
    patched.instances = instances
    return patched


def mismatches(design_t, design_b, points, seed, rounds, width, chosen, units, memo):
    total = {}
    for round_index in range(rounds):
        vectors = base.Vectors(f"{seed}/{round_index}", width)
        if (seed, round_index, width) not in memo:
            memo[(seed, round_index, width)] = design_b.run(vectors, vectors.mask)
        values_b = memo[(seed, round_index, width)]

        def assignment(name):
            if name[0] == "port" and name[1].startswith("eco_select_"):
                return vectors.mask if int(name[1].rsplit("_", 1)[1]) in chosen else 0
            return vectors(name)

        values_t = design_t.run(assignment, vectors.mask)
        for key, (slot_t, slot_b) in points.items():
            difference = values_t[slot_t] ^ values_b[slot_b]
            if difference:
                total[key] = total.get(key, 0) + difference.bit_count()
    return total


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


def main():
    arguments = options()
    started = time.time()
    sys.setrecursionlimit(20000)
    final = base.Netlist(arguments.final)
    new = base.Netlist(arguments.new)
    wanted = {cell for _, cell, _ in final.instances + new.instances} | {MUX_CELL, INVERTER_CELL} \
        | {cell for cell, _ in base.SPARE_CELLS.values()}
    cells = base.read_liberty(arguments.liberty_dir, wanted)
    constants = {"scan_en": 0}
    design_a = base.Design(final, cells, "final", constants)
    design_b = base.Design(new, cells, "new", constants)
    points = base.compare_designs(design_a, design_b, {"scan_out"})

    if arguments.check:
        patch = json.loads(Path(arguments.check).read_text())
        differences = base.simulate_rounds(design_a, design_b, points, f"{arguments.seed}/find",
                                           arguments.find_rounds, arguments.width)
        connect = patch["connect"]
        if arguments.leave_out:
            connect = leave_out(design_a, connect, differences, arguments.leave_out)
            log(f"check: {len(patch['connect']) - len(connect)} of {len(patch['connect'])} moved pins left on their "
                f"old nets, those that reach only points matching {arguments.leave_out}")
        check, _ = verify(final, new, cells, constants, patch["gates"], connect, arguments,
                          sorted(differences, key=base.describe))
        log(f"check: {arguments.check} is proven equal to {arguments.new} ({check['points_proven']} of "
            f"{check['points_compared']} points proven)")
        return

    differences = base.simulate_rounds(design_a, design_b, points, f"{arguments.seed}/find", arguments.find_rounds,
                                       arguments.width)
    changed = sorted(differences, key=base.describe)
    if not changed:
        raise PatchError("no compare point differs, so there is nothing to patch")
    log(f"read in {time.time() - started:.1f} s: {len(changed)} changed points of {len(points)}")

    # sampled values of both netlists on the same vectors
    spare_nets = {net for net, driver in design_a.drivers.items() if base.SPARE.match(driver[0])}
    nets_a = [net for net in design_a.drivers if net not in spare_nets and not re.match(r"spare_\d\d_low$", net)]
    nets_b = base.fan_in(design_b, [design_b.targets[key][2] for key in changed if key in design_b.targets])
    samples_a = base.Samples(design_a, nets_a, arguments.width)
    samples_b = base.Samples(design_b, nets_b, arguments.width)
    base.simulate_rounds(design_a, design_b, {}, f"{arguments.seed}/sample", arguments.sample_rounds,
                         arguments.width, hook=lambda index, a, b: (samples_a.add(index, a), samples_b.add(index, b)))
    index_a = base.Index(samples_a, design_a.level)
    full = index_a.full

    # vectors on which some compare point differs; a root's new function may differ from its old one only there
    differing = 0
    for round_index in range(arguments.sample_rounds):
        vectors = base.Vectors(f"{arguments.seed}/sample/{round_index}", arguments.width)
        values_a = design_a.run(vectors, vectors.mask)
        values_b = design_b.run(vectors, vectors.mask)
        word = 0
        for slot_a, slot_b in points.values():
            word |= values_a[slot_a] ^ values_b[slot_b]
        differing |= word << (round_index * arguments.width)
    log(f"compare points differ on {differing.bit_count()} of {full.bit_count()} sampled vectors")

    # nets where the new netlist first differs: no counterpart in the final netlist, every input has one
    unmatched = {net for net, value in samples_b.values.items() if index_a.find(value) is None}
    frontier = []
    for net in sorted(unmatched):
        if net not in design_b.gates:
            continue
        cell, pins = design_b.instances[design_b.gates[net][0]]
        if all(pins.get(pin) in ("1'b0", "1'b1") or pins.get(pin) not in unmatched for pin in cell.inputs):
            frontier.append(net)
    log(f"{len(unmatched)} nets of the new netlist have no counterpart; {len(frontier)} of them first differ: "
        + ", ".join(frontier[:8]))
    logic = base.Logic()
    frontier_nodes = {}
    for net in frontier:
        node, _, _ = base.cut_cone(design_b, samples_b, index_a, net, logic)
        frontier_nodes[net] = node

    # candidates: a net of the final netlist combined with a first differing net, at first only where the new
    # netlist holds the result as a net of its own
    index_b = {}
    for net in unmatched:
        value = samples_b.values[net]
        index_b.setdefault(value, (net, 0))
        index_b.setdefault(full ^ value, (net, 1))
    fanout = Fanout(design_a)
    patch = base.Patch(base.Mapper(logic, lambda name: None), arguments.prefix)
    candidates = []
    units = {}
    moves = {}
    scan_pins = set()
    trees = {}
    seen = set()

    # a root's new function must equal its counterpart in the new netlist exactly, not only on the samples
    def exact(node, net, inverted):
        diagrams = base.Diagrams(arguments.point_nodes * 10)
        try:
            left = base.Prover(diagrams, design_a).logic(logic, node, {})
            right = base.Prover(diagrams, design_b).net(net)
        except OverflowError:
            return False
        return left == (diagrams.negate(right) if inverted else right)

    def find(cone, first, strict, where):
        found = []
        for net in sorted(cone):
            if net not in samples_a.values or net in spare_nets:
                continue
            value = samples_a.values[net]
            if value in (0, full):
                continue
            root, polarity = fanout.root(net)
            for name in first:
                other = samples_b.values[name]
                forms = {"or": value | other, "and": value & other, "andnot": value & ~other & full,
                         "ornot": value | (full ^ other), "xor": value ^ other}
                for operation in OPERATIONS:
                    result = forms[operation]
                    if result in (value, 0, full):
                        continue
                    outside = ((result ^ value) & ~where).bit_count()
                    if strict and (outside or result not in index_b):
                        continue
                    if outside * 8 > ((result ^ value) & where).bit_count():
                        continue
                    key = (root, result ^ (full if polarity else 0))
                    if key in seen:
                        continue
                    seen.add(key)
                    own = logic.net(root) if not polarity else logic.make("not", logic.net(root))
                    other_node = frontier_nodes[name]
                    if operation in ("andnot", "ornot"):
                        other_node = logic.make("not", other_node)
                    node = logic.make({"or": "or", "ornot": "or", "xor": "xor"}.get(operation, "and"), own,
                                      other_node)
                    if polarity:
                        node = logic.make("not", node)
                    if strict and not exact(node, *index_b[result ^ (full if polarity else 0)]):
                        continue
                    found.append(Root(root, node, operation, name))
        return found

    def forward_points(unit_list, keys):
        found = set()
        seen = set()
        stack = [units[unit][1] for unit in unit_list]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            cell, pins = design_a.instances[name]
            if cell.kind != "logic":
                found.update(key for key in (("reg", name), ("gate", name)) if key in keys)
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    stack.extend(reader for reader, _ in fanout.readers.get(net, []))
                    if ("port", net) in keys:
                        found.add(("port", net))
        return sorted(found)

    def proof_bad(design, selects, selection, keys):
        for name in selects:
            design.constants[name] = int(int(name.rsplit("_", 1)[1]) in selection)
        outcome = base.prove(design, design_b, keys, arguments.proof_nodes)
        return {key for key, verdict in outcome.items() if verdict is not True}

    def add_units(candidate):
        number = len(candidates)
        candidates.append(candidate)
        if candidate.net not in trees:
            trees[candidate.net] = fanout.tree(candidate.net)
        candidate.nets, candidate.cells = trees[candidate.net]
        candidate.units = []
        signals = {0: patch.add((candidate.node, 1)), 1: patch.add((candidate.node, 0))}
        by_instance = {}
        feeding = base.fan_in(design_a, logic.support(candidate.node))
        for net, sense in candidate.nets.items():
            for name, pin in fanout.readers.get(net, []):
                if name in candidate.cells:
                    continue

                # the patch is built from nets that stay as they are, so a load that feeds one keeps its net
                outputs = [value for key, value in design_a.instances[name][1].items()
                           if key.split("[")[0] in design_a.instances[name][0].outputs]
                if design_a.instances[name][0].kind == "logic" and any(value in feeding for value in outputs):
                    continue
                if pin == SCAN_PIN:
                    scan_pins.add((name, pin, net))
                    continue
                if name not in by_instance:
                    by_instance[name] = len(units)
                    units[len(units)] = (number, name, [])
                    candidate.units.append(by_instance[name])
                unit = by_instance[name]
                units[unit][2].append(pin)
                moves.setdefault((name, pin), []).append((unit, signals[sense]))

    # each candidate with every load moved on top of those taken, then the best that together lower the
    # mismatches, then each load left off where that changes nothing
    # The patch reads nets that must keep their values, so a load that feeds a taken candidate's inputs stays
    # where it is, and a candidate whose inputs a moved load feeds is passed over.
    chosen = set()
    memo_b = {}
    protected = set()

    def unit_outputs(unit):
        cell, pins = design_a.instances[units[unit][1]]
        if cell.kind != "logic":
            return []
        return [net for pin, net in pins.items() if pin.split("[")[0] in cell.outputs]

    def moved_outputs(chosen):
        return {net for unit in chosen for net in unit_outputs(unit)}
    cone = base.fan_in(design_a, [design_a.targets[key][2] for key in changed if key in design_a.targets])
    first, strict, where = frontier, True, differing
    cache = Path(arguments.cache) if arguments.cache else None
    stages = (1, 2)
    if cache and cache.exists():
        state = pickle.loads(cache.read_bytes())
        logic.nodes, logic.index, logic.inputs = state["logic"]
        patch.gates, patch.index, patch.built, patch.depths = state["patch"]
        candidates[:] = state["candidates"]
        units.update(state["units"])
        moves.update(state["moves"])
        scan_pins |= state["scan_pins"]
        chosen, current = state["chosen"], state["current"]
        stages = ()
        log(f"choice read from {cache}")
    for stage in stages:
        found = find(cone, first, strict, where)
        log(f"stage {stage}: {len(found)} candidates at {len({candidate.net for candidate in found})} roots: "
            + ", ".join(f"{candidate.net} {candidate.operation} {candidate.frontier}" for candidate in found[:60]))
        start = len(candidates)
        for candidate in found:
            add_units(candidate)
        supports = {net for candidate in candidates for net in logic.support(candidate.node)}
        shadowed = {net for net in base.fan_in(design_a, supports) if net in design_a.gates}
        design_t = base.Design(muxed_netlist(final, moves, patch.gates, design_a, shadowed), cells, "trial",
                               dict(constants))
        trial_selects = [name for name in design_t.netlist.ports if name.startswith("eco_select_")]
        points_t = base.compare_designs(design_t, design_b, {"scan_out"})
        seed = f"{arguments.seed}/select"
        score = lambda chosen: mismatches(design_t, design_b, points_t, seed, arguments.select_rounds,
                                          arguments.width, chosen, units, memo_b)
        current = score(chosen)
        log(f"stage {stage}: {sum(current.values())} mismatches at {len(current)} points before")
        alone = []
        for number in range(start, len(candidates)):
            result = score(chosen | set(candidates[number].units))
            gain = sum(max(0, count - result.get(key, 0)) for key, count in current.items())
            if gain:
                alone.append((-gain, number))
        alone.sort()
        log(f"stage {stage}: {len(alone)} candidates lower the mismatches at some point: " + ", ".join(
            f"{candidates[number].net} {candidates[number].operation} {candidates[number].frontier} ({-gain})"
            for gain, number in alone[:10]))

        # a candidate is taken with its loads, less those whose move makes things worse, if together they lower
        # the mismatches; a load whose move changes nothing on the samples moves, since a rare case may need it
        taken = {(units[unit][1], pin) for unit in chosen for pin in units[unit][2]}
        for gain, number in alone:
            cone_own = base.fan_in(design_a, logic.support(candidates[number].node))
            if cone_own & moved_outputs(chosen):
                log(f"stage {stage}: {candidates[number].net} {candidates[number].operation} "
                    f"{candidates[number].frontier} passed over, since a moved load feeds its inputs")
                continue
            own = [unit for unit in candidates[number].units
                   if not {(units[unit][1], pin) for pin in units[unit][2]} & taken
                   and not set(unit_outputs(unit)) & (protected | cone_own)]

            # a candidate of the second stage is right only on the samples, so the proof of every compare point
            # that its loads reach decides
            if not strict:
                keys = forward_points(own, points_t)
                before = proof_bad(design_t, trial_selects, chosen, keys)
                trial = chosen | set(own)
                after = proof_bad(design_t, trial_selects, trial, keys)
                for unit in own:
                    fewer = proof_bad(design_t, trial_selects, trial - {unit}, keys)
                    if len(fewer) < len(after):
                        trial, after = trial - {unit}, fewer
                if len(after) < len(before) and after <= before:
                    chosen, current = trial, score(trial)
                    taken = {(units[unit][1], pin) for unit in chosen for pin in units[unit][2]}
                    protected |= cone_own
                    log(f"stage {stage}: {candidates[number].net} {candidates[number].operation} "
                        f"{candidates[number].frontier} taken, {len(before)} to {len(after)} of {len(keys)} points "
                        f"that it reaches differ by proof")
                continue
            trial = chosen | set(own)
            result = score(trial)
            for unit in own:
                smaller = trial - {unit}
                fewer = score(smaller)
                if sum(fewer.values()) < sum(result.values()):
                    trial, result = smaller, fewer
            if sum(result.values()) < sum(current.values()):
                chosen, current = trial, result
                taken = {(units[unit][1], pin) for unit in chosen for pin in units[unit][2]}
                protected |= cone_own
                log(f"stage {stage}: {candidates[number].net} {candidates[number].operation} "
                    f"{candidates[number].frontier} taken, {sum(current.values())} mismatches at {len(current)} points")
        for sweep in range(3):
            changed_sweep = False
            for unit in sorted(chosen):
                trial = chosen - {unit}
                result = score(trial)
                if sum(result.values()) < sum(current.values()):
                    chosen, current, changed_sweep = trial, result, True
            log(f"stage {stage}, sweep {sweep + 1}: {len(chosen)} cells move, {sum(current.values())} mismatches at "
                f"{len(current)} points")
            if not changed_sweep:
                break
        if not current:
            break

        # the second stage looks in the cones of the points left, and takes any combination that differs mostly
        # where those points do, since a change elsewhere may be masked
        left_points = [key for key in current if key in design_a.targets]
        cone = base.fan_in(design_a, [design_a.targets[key][2] for key in left_points])
        where = 0
        for round_index in range(arguments.sample_rounds):
            vectors = base.Vectors(f"{arguments.seed}/sample/{round_index}", arguments.width)

            def assignment(name):
                if name[0] == "port" and name[1].startswith("eco_select_"):
                    return vectors.mask if int(name[1].rsplit("_", 1)[1]) in chosen else 0
                return vectors(name)

            values_t = design_t.run(assignment, vectors.mask)
            values_b = design_b.run(vectors, vectors.mask)
            word = 0
            for key in current:
                slot_t, slot_b = points_t[key]
                word |= values_t[slot_t] ^ values_b[slot_b]
            where |= word << (round_index * arguments.width)
        strict = False
        log(f"stage {stage + 1}: {len(cone)} nets in the cones of {len(left_points)} points, which differ on "
            f"{where.bit_count()} vectors")
    # The samples miss rare states, so the choice is proven point by point and mended: a load in the cone of a
    # point that the proof finds different moves or stays, where that makes more of those points equal.
    supports = {net for candidate in candidates for net in logic.support(candidate.node)}
    shadowed = {net for net in base.fan_in(design_a, supports) if net in design_a.gates}
    design_m = base.Design(muxed_netlist(final, moves, patch.gates, design_a, shadowed), cells, "mend",
                           dict(constants))
    selects = [name for name in design_m.netlist.ports if name.startswith("eco_select_")]

    def disproven(selection, keys):
        for name in selects:
            design_m.constants[name] = int(int(name.rsplit("_", 1)[1]) in selection)
        outcome = base.prove(design_m, design_b, keys, arguments.proof_nodes)
        return [key for key, verdict in outcome.items() if verdict is not True]

    def cone_units(keys):
        nets = base.fan_in(design_a, [design_a.targets[key][2] for key in keys if key in design_a.targets])
        found = set()
        for unit, (number, name, pins) in units.items():
            cell, cell_pins = design_a.instances[name]
            outputs = [net for pin, net in cell_pins.items() if pin.split("[")[0] in cell.outputs]
            if name in {design_a.targets[key][0] for key in keys if key in design_a.targets} or \
                    any(net in nets for net in outputs):
                found.add(unit)
        return found

    wrong = disproven(chosen, changed)
    log(f"proof of the choice: {len(wrong)} of {len(changed)} changed points differ")
    for attempt in range(arguments.mend_rounds):
        if not wrong:
            break
        sample = wrong[:12]
        before = len(disproven(chosen, sample))
        best = None
        taken = {(units[unit][1], pin): unit for unit in chosen for pin in units[unit][2]}
        for unit in sorted(cone_units(sample)):
            if unit not in chosen:
                if any(taken.get((units[unit][1], pin)) not in (None, unit) for pin in units[unit][2]):
                    continue
                if set(unit_outputs(unit)) & protected:
                    continue
            trial = chosen ^ {unit}
            count = len(disproven(trial, sample))
            if count < before and (best is None or count < best[0]):
                best = (count, unit)
        if best is None:
            log(f"mend {attempt + 1}: no single load makes any of {len(sample)} points equal")
            break
        chosen ^= {best[1]}
        wrong = disproven(chosen, changed)
        log(f"mend {attempt + 1}: {units[best[1]][1]} {'moves' if best[1] in chosen else 'stays'}, "
            f"{len(wrong)} changed points differ")
    current = {key: 1 for key in wrong}

    if cache and stages:
        cache.write_bytes(pickle.dumps({"logic": (logic.nodes, logic.index, logic.inputs),
                                        "patch": (patch.gates, patch.index, patch.built, patch.depths),
                                        "candidates": candidates, "units": units, "moves": moves,
                                        "scan_pins": scan_pins, "chosen": chosen, "current": current}))
    roots = {}
    for unit in chosen:
        roots.setdefault(units[unit][0], set()).update((units[unit][1], pin) for pin in units[unit][2])
    left = sorted(current, key=base.describe)

    # points still different are patched at their own input, from nets that the moved loads do not reach
    disturbed = set()
    stack = list(moved_outputs(chosen))
    while stack:
        net = stack.pop()
        if net in disturbed:
            continue
        disturbed.add(net)
        for name, _ in fanout.readers.get(net, []):
            cell, pins = design_a.instances[name]
            if cell.kind == "logic":
                stack.extend(value for pin, value in pins.items() if pin.split("[")[0] in cell.outputs)
    steady = base.Samples(design_a, [], arguments.width)
    steady.values = {net: value for net, value in samples_a.values.items() if net not in disturbed}
    steady.full = samples_a.full
    index_steady = base.Index(steady, design_a.level)
    if len(left) > arguments.point_limit:
        raise PatchError(f"{len(left)} changed points still differ after the loads are chosen and mended, more than "
                         f"the {arguments.point_limit} that may be patched at their own inputs: "
                         + ", ".join(base.describe(key) for key in left[:10]))
    # A point's cone is cut only at nets that are proven equal to their match: a net that is constant on the
    # samples, such as a rare decode, is not taken for a constant unless it is one.
    def exact_cut(net, match):
        diagrams = base.Diagrams(arguments.point_nodes * 10)
        try:
            right = base.Prover(diagrams, design_b).net(net)
            if match[0] == "const":
                left = match[1]
            else:
                left = base.Prover(diagrams, design_a).net(match[1])
                if match[2] == 0:
                    left = diagrams.negate(left)
        except OverflowError:
            return False
        return left == right

    connect = []
    point_patches = []
    for key in left:
        if key not in design_b.targets or key not in design_a.targets:
            raise PatchError(f"{base.describe(key)} still differs and is no register or clock-gate input")
        node, cuts, replaced = base.cut_cone(design_b, samples_b, index_steady, design_b.targets[key][2], logic,
                                             accept=exact_cut)
        signal = patch.add((node, 1))
        instance, pin, _ = design_a.targets[key]
        connect.append({"instance": instance, "pin": pin, "net": signal, "reason": "point"})
        point_patches.append({"point": base.describe(key), "net": signal, "cut_nets": len(cuts),
                              "cells_replaced": len(replaced)})
        log(f"{base.describe(key)}: patched at its input from {len(cuts)} nets")

    # whole subtrees whose every load moves are cut at their own buffer, each behind a spare buffer
    # a subtree that feeds the patch's own inputs keeps its root
    scan_nets = {net for _, _, net in scan_pins}
    kept_nets = base.fan_in(design_a, {net for number in roots for net in logic.support(candidates[number].node)})
    groups_report = []
    for number, moved_pins in sorted(roots.items()):
        root = candidates[number]
        signals = {0: patch.add((root.node, 1)), 1: patch.add((root.node, 0))}
        taken = set()

        def whole(net):
            if net in scan_nets or net in kept_nets:
                return False
            for name, pin in fanout.readers.get(net, []):
                if name in root.cells:
                    if not whole(design_a.instances[name][1]["Y"]):
                        return False
                elif (name, pin) not in moved_pins:
                    return False
            return True

        groups = []
        for net, sense in sorted(root.nets.items(), key=lambda item: design_a.level.get(item[0], 0)):
            if net == root.net or net in taken or not whole(net):
                continue
            driver, parent, _ = fanout.tree_driver(net)
            stack = [net]
            while stack:
                below = stack.pop()
                taken.add(below)
                for name, _ in fanout.readers.get(below, []):
                    if name in root.cells:
                        stack.append(design_a.instances[name][1]["Y"])
            groups.append({"pins": [(driver, "A")], "sense": root.nets[parent], "subtree": net})
        for net, sense in root.nets.items():
            if net in taken:
                continue
            pins = [(name, pin) for name, pin in fanout.readers.get(net, []) if (name, pin) in moved_pins]
            if pins:
                groups.append({"pins": pins, "sense": sense, "subtree": None, "net": net})
        for group in groups:
            signal = signals[group["sense"]]
            if group["subtree"] or len(group["pins"]) > arguments.buffer_loads:
                driver = f"{arguments.prefix}net_{len(patch.gates)}"
                patch.gates.append({"id": f"{arguments.prefix[4:]}g{len(patch.gates)}", "kind": "buf",
                                    "pins": {"A": signal}, "output": driver})
                signal = driver
            for name, pin in group["pins"]:
                connect.append({"instance": name, "pin": pin, "net": signal})
            groups_report.append({"root": root.net, "operation": root.operation, "frontier": root.frontier,
                                  "subtree": group["subtree"], "net": group.get("net"), "pins": len(group["pins"]),
                                  "buffered": signal != signals[group["sense"]]})

    # unused gates are dropped before the proof
    needed = {item["net"] for item in connect}
    by_output = {gate["output"]: gate for gate in patch.gates}
    stack = list(needed)
    while stack:
        net = stack.pop()
        if net in by_output:
            for value in by_output[net]["pins"].values():
                if value not in needed:
                    needed.add(value)
                    stack.append(value)
    gates = [gate for gate in patch.gates if gate["output"] in needed]
    check, patched = verify(final, new, cells, constants, gates, connect, arguments, changed)
    def_nets = base.read_def_nets(arguments.def_path)
    named = {value for gate in gates for value in gate["pins"].values()}
    absent = sorted(name for name in named if name != "0" and not name.startswith(arguments.prefix)
                    and name not in def_nets)
    if absent:
        raise PatchError(f"nets not in {arguments.def_path}: {', '.join(absent[:10])}")
    usage = {}
    for gate in gates:
        usage[gate["kind"]] = usage.get(gate["kind"], 0) + 1
    check["spare_kinds_used"] = usage
    check["free_spares_in_layout"] = base.free_spares(final, cells)
    short = [f"{count} {kind} against {check['free_spares_in_layout'].get(kind, 0)}" for kind, count in usage.items()
             if count > check["free_spares_in_layout"].get(kind, 0)]
    if short:
        raise PatchError(f"the patch needs more spare cells than the layout has free: {', '.join(short)}")
    result = {
        "changed_points": [base.describe(key) for key in changed],
        "roots": [{"net": candidates[number].net, "operation": candidates[number].operation,
                   "frontier": candidates[number].frontier, "pins": len(pins)} for number, pins in sorted(roots.items())],
        "gates": gates,
        "connect": [{key: value for key, value in item.items() if key != "reason"} for item in connect],
        "groups": groups_report,
        "points": point_patches,
        "scan_pins_kept": sorted(f"{name}/{pin}" for name, pin, net in scan_pins
                                 if any(net in candidates[number].nets for number in roots)),
        "check": check,
    }
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    if arguments.netlist_out:
        base.write_patched(arguments.final, arguments.netlist_out, gates, result["connect"])
    log(f"{len(gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(usage.items()))}), "
        f"{len(connect)} pins moved, {len(result['scan_pins_kept'])} scan-in pins kept on their nets")
    log(f"proof: {len(changed)} changed points proven, {check['points_proven']} of {check['points_compared']} "
        f"points proven, {check['vectors']} vectors without a mismatch")
    log(f"patch written to {arguments.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
