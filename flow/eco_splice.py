"""Splices the rerouted nets of a metal-only ECO into the earlier stepping's DEF and checks that nothing else
changed."""
import argparse
import bisect
import collections
import os
import re
import sys


class SpliceError(Exception):
    pass


def read_sections(path):
    """A DEF as its text before NETS, its net entries in order, and its text after them."""
    with open(path) as layout:
        lines = layout.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = collections.OrderedDict()
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            nets[name] = []
        nets[name].append(line)
    return lines[:start], collections.OrderedDict((key, "".join(value)) for key, value in nets.items()), lines[end:]


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return None, None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def via_definitions(lines):
    start, end = section(lines, "VIAS")
    if start is None:
        return {}
    return {line.split()[1]: line for line in lines[start + 1:end]}


def via_layers(definitions, lef_path):
    """Layers that each via draws on: its cut and both metals."""
    layers = {}
    for name, line in definitions.items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        layers[name] = set(match.groups()) if match else set(re.findall(r"\+ RECT (\S+)", line))
    via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = set()
            elif via and words[:1] == ["LAYER"]:
                layers[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    return layers


def wiring(entry):
    """Shapes of a net entry as hashable tuples: vias, patches, and wires merged into maximal runs on each
    layer and track, so that a wire split where a branch joins it compares equal to the whole wire."""
    text = " ".join(entry.split())
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?: \+ [A-Z]+ |;)", text + " ")
    shapes = collections.Counter()
    if not match:
        return shapes
    runs = collections.defaultdict(list)
    for statement in re.split(r" NEW ", match[1]):
        words = statement.split()
        layer = words[0]
        points = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x, y = values[0], values[1]
                if points:
                    x = points[-1][0] if x == "*" else x
                    y = points[-1][1] if y == "*" else y
                points.append((int(x), int(y)) + tuple(values[2:]))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                shapes[("rect", layer, points[-1][:2], tuple(words[position + 2:close]))] += 1
                position = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif word == "TAPER":
                position += 1
            else:
                shapes[("via", word, points[-1][:2])] += 1
                position += 1
        for first, second in zip(points, points[1:]):
            if len(first) > 2 or len(second) > 2:
                shapes[("segment", layer, first, second)] += 1
            elif first[0] == second[0]:
                runs[(layer, "x", first[0])].append(sorted((first[1], second[1])))
            else:
                runs[(layer, "y", first[1])].append(sorted((first[0], second[0])))
    for (layer, axis, track), spans in runs.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start > high:
                shapes[("wire", layer, axis, track, low, high)] += 1
                low, high = start, end
            else:
                high = max(high, end)
        shapes[("wire", layer, axis, track, low, high)] += 1
    return shapes


def masks(shape, layers):
    if shape[0] == "via":
        return layers.get(shape[1], {shape[1]})
    return {shape[1]}


def layer_key(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (int(match[2]), name[0] != "M") if match else (99, name)


class Candidate:
    """One routing session's result spliced into the base in memory, with the shapes it adds and removes."""

    def __init__(self, base, folder, tech_lef):
        self.folder = folder
        self.top_layer = os.path.basename(os.path.normpath(folder))
        base_head, base_nets, base_tail = base
        routed_head, routed_nets, _ = read_sections(os.path.join(folder, "eco_routed.def"))
        with open(os.path.join(folder, "eco_nets.txt")) as names:
            self.changed = sorted(line.strip() for line in names if line.strip())

        # no cell, pin or blockage may have moved in the routing session
        for name in ("COMPONENTS", "PINS", "BLOCKAGES"):
            base_start, base_end = section(base_head, name)
            routed_start, routed_end = section(routed_head, name)
            if (base_start is None) != (routed_start is None) or \
                    (base_start is not None and base_head[base_start:base_end] != routed_head[routed_start:routed_end]):
                raise SpliceError("eco: %s differ between the base and %s" % (name.lower(), folder))
        missing = [name for name in self.changed if name not in routed_nets]
        if missing:
            raise SpliceError("eco: %s lacks nets %s" % (folder, " ".join(missing[:10])))
        changed = set(self.changed)
        drifted = [name for name in base_nets if name not in changed and routed_nets.get(name) != base_nets[name]]
        if drifted:
            raise SpliceError("eco: %s changed held nets %s" % (folder, " ".join(drifted[:10])))

        # via definitions that the new wiring needs
        base_vias = via_definitions(base_head)
        routed_vias = via_definitions(routed_head)
        used = set()
        for name in self.changed:
            used.update(shape[1] for shape in wiring(routed_nets[name]) if shape[0] == "via")
        self.new_vias = sorted(name for name in used if name in routed_vias and name not in base_vias)
        self.head = list(base_head)
        if self.new_vias:
            start, end = section(self.head, "VIAS")
            self.head[end:end] = [routed_vias[name] for name in self.new_vias]
            self.head[start] = "VIAS %d ;\n" % (len(base_vias) + len(self.new_vias))

        # nets in the writer's order, which is by name
        self.order = list(base_nets)
        self.entries = dict(base_nets)
        for name in self.changed:
            if name not in self.entries:
                self.order.insert(bisect.bisect_left(self.order, name), name)
            self.entries[name] = routed_nets[name]
        self.tail = base_tail

        layers = via_layers({**base_vias, **routed_vias}, tech_lef)
        self.added = collections.Counter()
        self.removed = collections.Counter()
        self.rows = []
        for name in self.changed:
            before = wiring(base_nets.get(name, ""))
            after = wiring(self.entries[name])
            gained = after - before
            lost = before - after
            for shape, count in gained.items():
                for layer in masks(shape, layers):
                    self.added[layer] += count
            for shape, count in lost.items():
                for layer in masks(shape, layers):
                    self.removed[layer] += count
            status = "new" if name not in base_nets else "rerouted" if gained or lost else "unchanged"
            self.rows.append((name, pin_count(base_nets.get(name, "")), pin_count(self.entries[name]),
                              sum(before.values()), sum(after.values()), sum(gained.values()),
                              sum(lost.values()), status))
        self.layers = sorted(set(self.added) | set(self.removed), key=layer_key)
        self.units = next(int(line.split()[3]) for line in base_head if line.startswith("UNITS DISTANCE MICRONS"))
        self.window = extent(shape for name in self.changed
                             for shape in list(wiring(base_nets.get(name, ""))) + list(wiring(self.entries[name])))

    def rank(self):
        return (len(self.layers), sum(self.added.values()) + sum(self.removed.values()), layer_key(self.top_layer))

    def write(self, path):
        with open(path, "w") as out:
            out.writelines(self.head)
            out.write("NETS %d ;\n" % len(self.order))
            out.writelines(self.entries[name] for name in self.order)
            out.writelines(self.tail)


def extent(shapes):
    """Bounding box of wiring shapes, in database units."""
    xs = []
    ys = []
    for shape in shapes:
        if shape[0] == "wire":
            axis, track, low, high = shape[2:]
            xs += [track] if axis == "x" else [low, high]
            ys += [low, high] if axis == "x" else [track]
        else:
            xs.append(shape[2][0])
            ys.append(shape[2][1])
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def pin_count(entry):
    return len(re.findall(r"\( \S+ \S+ \)", entry.split(" + ")[0]))


def check_identity(base_path, out_path, changed, new_vias):
    """Reads the written DEF back: all but the changed nets and the added vias must equal the base byte for byte."""
    base_head, base_nets, base_tail = read_sections(base_path)
    out_head, out_nets, out_tail = read_sections(out_path)
    if new_vias:
        start, end = section(out_head, "VIAS")
        added = set(new_vias)
        out_head = out_head[:start] + [base_head[start]] + \
            [line for line in out_head[start + 1:end] if line.split()[1] not in added] + out_head[end:]
    if out_head != base_head or out_tail != base_tail:
        raise SpliceError("eco: %s differs from %s outside its nets" % (out_path, base_path))
    changed = set(changed)
    differing = [name for name in base_nets if name not in changed and out_nets.get(name) != base_nets[name]]
    if differing:
        raise SpliceError("eco: %d held nets differ: %s" % (len(differing), " ".join(differing[:10])))
    extra = sorted(set(out_nets) - set(base_nets) - changed)
    if extra:
        raise SpliceError("eco: nets neither held nor changed: %s" % " ".join(extra[:10]))
    held = [name for name in base_nets if name not in changed]
    return len(held), sum(1 for name in held if "+ USE CLOCK" in base_nets[name])


def write_report(path, chosen, tries, held):
    with open(path, "w") as out:
        out.write("%-8s %-7s %s\n" % ("top", "result", "layers changed"))
        for folder, candidate in tries:
            if candidate is None:
                out.write("%-8s %s\n" % (os.path.basename(os.path.normpath(folder)), "open"))
            else:
                out.write("%-8s %-7s %s\n" % (candidate.top_layer, "chosen" if candidate is chosen else "routed",
                                              " ".join(candidate.layers)))
        out.write("\n%-40s %5s %5s %7s %7s %6s %6s  %s\n"
                  % ("net", "pins", "now", "shapes", "now", "added", "gone", "wiring"))
        for row in chosen.rows:
            out.write("%-40s %5d %5d %7d %7d %6d %6d  %s\n" % row)
        out.write("\n%-6s %6s %6s\n" % ("layer", "added", "gone"))
        for layer in chosen.layers:
            out.write("%-6s %6d %6d\n" % (layer, chosen.added[layer], chosen.removed[layer]))
        out.write("\nrouted up to %s; layers changed: %s\n" % (chosen.top_layer, " ".join(chosen.layers) or "none"))
        out.write("via definitions added: %s\n" % (" ".join(chosen.new_vias) or "none"))
        if chosen.window:
            out.write("window (um): %s\n" % " ".join("%.3f" % (value / chosen.units) for value in chosen.window))
        out.write("held nets identical to the base: %d (%d of them clock nets), with all cells, pins, blockages "
                  "and supply wiring\n" % held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the earlier stepping")
    parser.add_argument("tech_lef", help="technology LEF, for the layers of its vias")
    parser.add_argument("out", help="DEF of the new stepping")
    parser.add_argument("report", help="report of the rerouted nets and the layers that changed")
    parser.add_argument("tries", nargs="+", help="folders of the routing sessions, each named by its top layer")
    args = parser.parse_args()

    try:
        base = read_sections(args.base)
        tries = [(folder, Candidate(base, folder, args.tech_lef)
                  if os.path.exists(os.path.join(folder, "eco_routed.def")) else None) for folder in args.tries]
        candidates = [candidate for _, candidate in tries if candidate]
        if not candidates:
            raise SpliceError("eco: no routing session closed without violations")
        if len({tuple(candidate.changed) for candidate in candidates}) > 1:
            raise SpliceError("eco: the routing sessions changed different nets")

        # fewest layers changed, then fewest shapes, then the lowest routing layers
        chosen = min(candidates, key=Candidate.rank)
        chosen.write(args.out)
        held = check_identity(args.base, args.out, chosen.changed, chosen.new_vias)
    except SpliceError as error:
        sys.exit(str(error))
    write_report(args.report, chosen, tries, held)
    print("eco: %d nets spliced from the route up to %s, layers changed: %s; %d held nets identical"
          % (len(chosen.changed), chosen.top_layer, " ".join(chosen.layers), held[0]))


if __name__ == "__main__":
    main()
