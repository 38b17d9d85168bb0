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
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base
import eco_net_patch as search
from eco_patch import PatchError, log

COUNTER = re.compile(r"u_update_queue\.credits\\\[\d+\\\]\$")
COUNTER_BIT0 = re.compile(r"u_update_queue\.credits\\\[0\\\]\$")
RETURN = re.compile(r"^u_merge\.w9_return\$")
RETURN_UPDATE = re.compile(r"^u_merge\.w9_return_update\$")
FINAL_SIZE = re.compile(r"^u_merge\.w9_state\\\[69\\\]\$")
PREFIX = "eco_t_"


def options():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new stepping")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--patch", required=True, help="patch of flow/eco_net_patch.py")
    parser.add_argument("--out", required=True, help="patch to write")
    parser.add_argument("--seed", default="tomato-sra")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--check-rounds", type=int, default=16)
    parser.add_argument("--proof-nodes", type=int, default=500000)
    parser.add_argument("--point-nodes", type=int, default=8000)
    parser.add_argument("--proof-steps", type=int, default=12000000)
    return parser.parse_args()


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
    arguments = options()
    sys.setrecursionlimit(20000)
    final = base.Netlist(arguments.final)
    new = base.Netlist(arguments.new)
    wanted = {cell for _, cell, _ in final.instances + new.instances} | {cell for cell, _ in base.SPARE_CELLS.values()}
    cells = base.read_liberty(arguments.liberty_dir, wanted)
    constants = {"scan_en": 0}
    design_a = base.Design(final, cells, "final", constants)
    design_b = base.Design(new, cells, "new", constants)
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

    changed = [key for key in base.compare_designs(design_a, design_b, {"scan_out"})
               if base.describe(key) in set(patch["changed_points"])]
    check, _ = search.verify(final, new, cells, constants, gates, connect, arguments, changed)
    usage = {}
    for gate in gates:
        usage[gate["kind"]] = usage.get(gate["kind"], 0) + 1
    check["spare_kinds_used"] = usage
    check["free_spares_in_layout"] = patch["check"].get("free_spares_in_layout")
    def_nets = base.read_def_nets(arguments.def_path)
    absent = sorted({value for gate in gates for value in gate["pins"].values()
                     if value != "0" and not value.startswith(("eco_c_", PREFIX)) and value not in def_nets})
    if absent:
        raise PatchError(f"nets not in {arguments.def_path}: {', '.join(absent[:10])}")
    result = dict(patch)
    result["gates"] = gates
    result["connect"] = connect
    result["points"] = [item for item in patch["points"] if not COUNTER.search(item["point"])]
    result["terms"] = {"give_back": give_back_net, "reserve": reserve_net, "size_known": [update, final_size],
                       "pins": [f"{item['instance']}/{item['pin']}" for item in moves]}
    result["check"] = check
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    log(f"terms: {len(gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(usage.items()))}), "
        f"{len(connect)} pins moved; {len(changed)} changed points proven, {check['points_proven']} of "
        f"{check['points_compared']} points proven, {check['vectors']} vectors without a mismatch")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
