"""What the steps after the patch search share: their options, the two netlists, and the proof and writing of the
changed patch, which the search's own check proves as it proves its own patches."""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as base
import eco_net_patch as search
from eco_patch import PatchError, log


def options(description, extra=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new stepping")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--patch", required=True, help="patch to change")
    parser.add_argument("--out", required=True, help="patch to write")
    if extra:
        extra(parser)
    parser.add_argument("--seed", default="tomato-sra")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--check-rounds", type=int, default=16)
    parser.add_argument("--proof-nodes", type=int, default=500000)
    parser.add_argument("--point-nodes", type=int, default=8000)
    parser.add_argument("--proof-steps", type=int, default=12000000)
    return parser.parse_args()


class Netlists:
    """Both netlists, their cells and their designs with scan held off."""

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


def finish(arguments, label, patch, netlists, gates, connect, free, updates):
    """Proves the changed patch as the search proves its own, and writes it with the keys given in updates."""
    changed = [key for key in base.compare_designs(netlists.design_a, netlists.design_b, {"scan_out"})
               if base.describe(key) in set(patch["changed_points"])]
    check, _ = search.verify(netlists.final, netlists.new, netlists.cells, netlists.constants, gates, connect,
                             arguments, changed)
    usage = {}
    for gate in gates:
        usage[gate["kind"]] = usage.get(gate["kind"], 0) + 1
    check["spare_kinds_used"] = usage
    check["free_spares_in_layout"] = free
    result = dict(patch)
    result["gates"] = gates
    result["connect"] = connect
    result.update(updates)
    result["check"] = check
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    log(f"{label}: {len(gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(usage.items()))}), "
        f"{len(connect)} pins moved; {len(changed)} changed points proven, {check['points_proven']} of "
        f"{check['points_compared']} points proven, {check['vectors']} vectors without a mismatch")


def run(main):
    try:
        main()
    except PatchError as error:
        print(f"eco: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
