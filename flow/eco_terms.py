"""Stepping C's update credit counter patched at its own terms.

The search of flow/eco_net_patch.py takes one root at a time, and patches the five bits of the update credit
counter at their inputs, since neither of the counter's two changed terms alone brings any of its points closer
to stepping C. Stepping C joins the size-known return, w9_return_update AND w9_state[69], to two terms of the
counter at once (Tomato-SRA design, section "Stepping C: a change of function in metal"):

- the give-back of the last merge stage, w9_return AND NOT w9_return_update, which gives two entries back;
- bit 0 of the issue stage's reservation, which reserves one.

This step takes the searched patch, drops its patches at the counter's inputs, and moves the readers of both
terms within the counter's cone onto the joined terms, four spare gates in all. The give-back net is found by
its function of the two registers' outputs on the sampled vectors, the reservation net by proof among the nets
of the cone of counter bit 0. The counter's points are proven equal to the new netlist before the patch is
written, and the whole patch is then proven as the search proves its own.
"""
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base
import eco_refine as refine
from eco_patch import PatchError, log

COUNTER = re.compile(r"u_update_queue\.credits\\\[\d+\\\]\$")
COUNTER_BIT0 = re.compile(r"u_update_queue\.credits\\\[0\\\]\$")
RETURN = re.compile(r"^u_merge\.w9_return\$")
RETURN_UPDATE = re.compile(r"^u_merge\.w9_return_update\$")
FINAL_SIZE = re.compile(r"^u_merge\.w9_state\\\[69\\\]\$")
PREFIX = "eco_t_"


def register_output(design, pattern):
    found = [(name, pins) for name, (cell, pins) in design.instances.items() if pattern.search(name)]
    if len(found) != 1 or "QN" not in found[0][1]:
        raise PatchError(f"no single register with QN matches {pattern.pattern}: {[name for name, _ in found]}")
    return found[0][1]["QN"]


def needed_gates(gates, connect):
    needed = {item["net"] for item in connect}
    by_output = {gate["output"]: gate for gate in gates}
    stack = list(needed)
    while stack:
        net = stack.pop()
        for value in by_output.get(net, {"pins": {}})["pins"].values():
            if value not in needed:
                needed.add(value)
                stack.append(value)
    return [gate for gate in gates if gate["output"] in needed]


def main():
    arguments = refine.options(__doc__.split("\n")[0])
    netlists = refine.Netlists(arguments)
    final, cells, constants = netlists.final, netlists.cells, netlists.constants
    design_a, design_b = netlists.design_a, netlists.design_b
    patch = json.loads(Path(arguments.patch).read_text())

    # the counter's cone, and the readers of each net within it
    counter = sorted(name for name in design_a.instances if COUNTER.search(name))
    if len(counter) != 5:
        raise PatchError(f"the update credit counter has {len(counter)} registers, not 5")
    cone = base.fan_in(design_a, [design_a.instances[name][1]["D"] for name in counter])
    bit0 = base.fan_in(design_a, [design_a.instances[name][1]["D"] for name in counter if COUNTER_BIT0.search(name)])
    readers = {}
    for name, (cell, pins) in design_a.instances.items():
        for pin, net in pins.items():
            if pin in cell.inputs:
                readers.setdefault(net, []).append((name, pin))

    def cone_readers(net):
        found = []
        for name, pin in readers.get(net, []):
            cell, pins = design_a.instances[name]
            if cell.kind == "logic" and any(pins.get(output) in cone for output in cell.outputs):
                found.append((name, pin))
        return found

    returning = register_output(design_a, RETURN)
    update = register_output(design_a, RETURN_UPDATE)
    final_size = register_output(design_a, FINAL_SIZE)

    # the give-back term, w9_return AND NOT w9_return_update, by its value on the sampled vectors
    nets = [net for net in design_a.drivers if net in cone]
    samples = base.Samples(design_a, nets + [returning, update], arguments.width)
    base.simulate_rounds(design_a, design_a, {}, f"{arguments.seed}/terms", 4, arguments.width,
                         hook=lambda index, values, _: samples.add(index, values))
    full = samples.full
    give_back = (full ^ samples.values[returning]) & samples.values[update]
    matches = sorted((design_a.level.get(net, 0), net, value == give_back) for net, value in samples.values.items()
                     if net in cone and value in (give_back, full ^ give_back))
    if not matches:
        raise PatchError("no net of the counter's cone carries the give-back term")
    _, give_back_net, positive = matches[0]
    log(f"terms: give-back term on {give_back_net}{'' if positive else ' (inverted)'}")

    # Moved pins of the searched patch that lie in the counter's cone stay as they are; its patches at the
    # counter's inputs go.
    kept = [item for item in patch["connect"] if not (COUNTER.search(item["instance"]) and item["pin"] == "D")]
    taken = {(item["instance"], item["pin"]) for item in kept}
    keys = [key for key in base.compare_designs(design_a, design_b, {"scan_out"})
            if key[0] == "reg" and COUNTER.search(key[1])]

    # joined = term OR (update AND final size) = NOT((update_n OR final_size_n) AND NOT term)
    def joined(term, positive, name):
        gates = []
        inverse = term
        if positive:
            inverse = f"{PREFIX}net_{name}_n"
            gates.append({"id": f"t_{name}_n", "kind": "inv", "pins": {"A": term}, "output": inverse})
        output = f"{PREFIX}net_{name}"
        gates.append({"id": f"t_{name}", "kind": "oai21", "pins": {"A1": update, "A2": final_size, "B": inverse},
                      "output": output})
        if not positive:
            gates.append({"id": f"t_{name}_out", "kind": "inv", "pins": {"A": output}, "output": f"{output}_n"})
            output = f"{output}_n"
        return gates, [{"instance": name_, "pin": pin, "net": output} for name_, pin in cone_readers(term)]

    give_gates, give_moves = joined(give_back_net, positive, "give_back")

    def attempt(net, sense):
        gates, moves = joined(net, sense, "reserve")
        moves = give_moves + moves
        if {(item["instance"], item["pin"]) for item in moves} & taken:
            return None
        connect = kept + moves
        all_gates = needed_gates(patch["gates"] + give_gates + gates, connect)
        patched = base.apply_patch(final, all_gates, connect)
        design_p = base.Design(patched, cells, "patched", constants)
        outcome = base.prove(design_p, design_b, keys, arguments.proof_nodes)
        if all(outcome.get(key) for key in keys):
            return all_gates, connect, moves, net
        return None

    # the reservation term, by proof among the nets of the cone of bit 0, nearest the register first
    found = None
    candidates = sorted((design_a.level.get(net, 0), net) for net in bit0 if net in design_a.gates
                        and net != give_back_net and cone_readers(net))
    for _, net in sorted(candidates, reverse=True):
        for sense in (True, False):
            found = attempt(net, sense)
            if found:
                log(f"terms: reservation term on {net}{'' if sense else ' (inverted)'}")
                break
        if found:
            break
    if not found:
        raise PatchError(f"no net of the cone of counter bit 0 ({len(candidates)} tried) joined with the size-known "
                         "return makes the counter equal to the new netlist")
    gates, connect, moves, reserve_net = found
    log(f"terms: the counter's {len(keys)} points proven with {len(gates) - len(needed_gates(patch['gates'], kept))} "
        f"spare gates and {len(moves)} moved pins, in place of "
        f"{len(patch['gates']) - len(needed_gates(patch['gates'], kept))} gates at its inputs")

    def_nets = base.read_def_nets(arguments.def_path)
    absent = sorted({value for gate in gates for value in gate["pins"].values()
                     if value != "0" and not value.startswith(("eco_c_", PREFIX)) and value not in def_nets})
    if absent:
        raise PatchError(f"nets not in {arguments.def_path}: {', '.join(absent[:10])}")
    refine.finish(arguments, "terms", patch, netlists, gates, connect, patch["check"].get("free_spares_in_layout"), {
        "points": [item for item in patch["points"] if not COUNTER.search(item["point"])],
        "terms": {"give_back": give_back_net, "reserve": reserve_net, "size_known": [update, final_size],
                  "pins": [f"{item['instance']}/{item['pin']}" for item in moves]},
    })


if __name__ == "__main__":
    refine.run(main)
