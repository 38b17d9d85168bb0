"""Spares to leave at the next assignment: those under a violation that the router left between nets of theirs.

A spare whose pins the router cannot reach cleanly beside the held wires is given up, and the spare step puts
its gate on the next free spare of its kind. The names are written one a line; those already in the output file
stay, so that each attempt leaves more."""
import argparse
import re
import sys

import eco_spares

MARGIN = 0.2
BOX = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)")


def violations(paths):
    found = []
    for path in paths:
        nets = None
        with open(path) as report:
            for line in report:
                line = line.strip()
                if line.startswith("violation type:"):
                    nets = None
                elif line.startswith("srcs:"):
                    nets = {word[4:] for word in line[5:].split() if word.startswith("net:")}
                elif line.startswith("bbox"):
                    match = BOX.search(line)
                    if not match or nets is None:
                        sys.exit("eco avoid: cannot read '%s' in %s" % (line, path))
                    found.append((nets, tuple(float(value) for value in match.groups())))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF that holds the spares")
    parser.add_argument("edits", help="connectivity edits of the attempt")
    parser.add_argument("avoid", help="file of spares to leave, extended in place")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="router violation reports of the attempt")
    args = parser.parse_args()

    masters = eco_spares.read_lef(args.lef)
    design = eco_spares.read_def(args.layout)
    dbu = design["dbu"]
    spare_nets = {}
    with open(args.edits) as edits:
        for line in edits:
            words = line.split()
            if len(words) == 4 and words[0] == "connect" and eco_spares.SPARE_NAME.match(words[1]):
                spare_nets.setdefault(words[1], set()).add(eco_spares.unescape(words[3]))
    marks = violations(args.reports)
    if not marks:
        sys.exit("eco avoid: the reports hold no violation")
    chosen = set()
    for spare, nets in spare_nets.items():
        master, x, y, _ = design["components"][spare]
        width, height = masters[master]["size"]
        left, bottom = x / dbu - MARGIN, y / dbu - MARGIN
        right, top = x / dbu + width + MARGIN, y / dbu + height + MARGIN
        for names, (x1, y1, x2, y2) in marks:
            if {eco_spares.unescape(name) for name in names} & nets and x1 <= right and x2 >= left \
                    and y1 <= top and y2 >= bottom:
                chosen.add(spare)
    if not chosen:
        sys.exit("eco avoid: no spare of the patch lies under the %d violations left" % len(marks))
    try:
        with open(args.avoid) as old:
            kept = {line.strip() for line in old if line.strip()}
    except FileNotFoundError:
        kept = set()
    with open(args.avoid, "w") as out:
        out.write("".join(name + "\n" for name in sorted(kept | chosen)))
    print("eco: spares left for the next attempt: %s" % " ".join(sorted(chosen)))


if __name__ == "__main__":
    main()
