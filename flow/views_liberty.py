import re
import sys


class Group:
    def __init__(self, kind, name, body):
        self.kind = kind
        self.name = name
        self.body = body
        self.end = None
        self.children = []


# groups of a Liberty file, each with the span of its body, outermost first
def read_groups(text):
    top = []
    stack = []
    at = 0
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\{|\}|"')
    while True:
        match = token.search(text, at)
        if not match:
            break
        at = match.end()
        if match.group(0) == '"':
            at = text.index('"', at) + 1
        elif match.group(0) == "}":
            stack.pop().end = match.start()
        else:
            group = Group(match.group(1), (match.group(2) or "").strip().strip('"'), match.end())
            (stack[-1].children if stack else top).append(group)
            stack.append(group)
    if stack:
        raise ValueError("unbalanced braces")
    return top


def walk(groups):
    for group in groups:
        yield group
        yield from walk(group.children)


def attribute(text, group, name):
    own = text[group.body:group.children[0].body if group.children else group.end]
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", own, re.M)
    return match.group(1).strip() if match else None


def table(text, group):
    match = re.search(r"values\s*\((.*?)\)\s*;", text[group.body:group.end], re.S)
    if not match:
        raise ValueError(f"{group.kind} without values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]
    return group.body + match.start(1), group.body + match.end(1), rows


def format_rows(rows):
    return ", \\\n".join('"' + ",".join(f"{value:.3f}" for value in row) + '"' for row in rows)


# index values of every table template
def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        indices = {}
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', match.group(2)):
            indices[int(number)] = [float(value) for value in values.split(",")]
        templates[match.group(1)] = (indices.get(1, [0.0]), indices.get(2, [0.0]))
    return templates


def interpolate(axis, value):
    """the cell below value on an axis and the weight of the one above, or None outside the axis"""
    if value < axis[0] - 1e-9 or value > axis[-1] + 1e-9:
        return None
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] + 1e-9:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(indices, rows, x, y):
    """a table's value at (x, y) by bilinear interpolation, or None outside its indices"""
    first, second = indices
    at_x, at_y = interpolate(first, x), interpolate(second, y)
    if at_x is None or at_y is None:
        return None
    (i, u), (j, v) = at_x, at_y
    row = lambda k: rows[min(k, len(rows) - 1)]
    value = lambda k, m: row(k)[min(m, len(row(k)) - 1)]
    return ((1 - u) * (1 - v) * value(i, j) + u * (1 - v) * value(i + 1, j)
            + (1 - u) * v * value(i, j + 1) + u * v * value(i + 1, j + 1))


def early_not_later(early_table, late_table):
    """whether the early table lies at or below the late one at every index point of each, within 1 ps where
    the two tables have different indices and one is read between its points"""
    (early_indices, early_rows), (late_indices, late_rows) = early_table, late_table
    if early_indices == late_indices:
        return not any(a > b + 1e-6 for row_a, row_b in zip(early_rows, late_rows) for a, b in zip(row_a, row_b))
    for indices, rows, other_indices, other_rows, sign in ((early_indices, early_rows, late_indices, late_rows, 1),
                                                           (late_indices, late_rows, early_indices, early_rows, -1)):
        for i, x in enumerate(indices[0]):
            for j, y in enumerate(indices[1]):
                other = lookup(other_indices, other_rows, x, y)
                if other is not None and sign * (rows[i][j] - other) > 1.0:
                    return False
    return True


# the design-wide derates of cells and nets, which must agree
def read_derates(path):
    factors = {"early": set(), "late": set()}
    for line in open(path):
        match = re.match(r"set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$", line)
        if match:
            factors[match.group(1)].add(float(match.group(2)))
    for side, values in factors.items():
        if len(values) != 1:
            raise ValueError(f"{path}: the {side} derates of cells and nets are {sorted(values)}, not one number")
    return factors["early"].pop(), factors["late"].pop()


raw_file, constraints_file, latency_file, out_file = sys.argv[1:5]
text = open(raw_file).read()
templates = read_templates(text)
early, late = read_derates(constraints_file)
latencies = {}
for line in open(latency_file):
    port, latency = line.split()
    latencies[port] = float(latency)

edits = []
derated = 0
shifted = set()
for pin in (group for group in walk(read_groups(text)) if group.kind == "pin"):
    arcs = {}
    for timing in (group for group in pin.children if group.kind == "timing"):
        kind = attribute(text, timing, "timing_type")
        related = attribute(text, timing, "related_pin")
        if kind in ("rising_edge", "falling_edge"):
            arcs.setdefault((related, kind), []).append(timing)
        elif pin.name in latencies and kind in ("setup_rising", "setup_falling"):
            for constraint in (group for group in timing.children if group.kind.endswith("_constraint")):
                start, end, rows = table(text, constraint)
                edits.append((start, end, [[value + latencies[pin.name] for value in row] for row in rows]))
            shifted.add(pin.name)
        elif pin.name in latencies and kind in ("hold_rising", "hold_falling"):
            raise ValueError(f"{pin.name} has a hold check, which its bound without clock latency leaves out")

    # Each clock-to-output arc comes twice, the early one first. Each gets the derate of its side, as the
    # timer derates every cell and net along the path inside the block.
    for (related, kind), pair in arcs.items():
        if len(pair) != 2:
            raise ValueError(f"{pin.name}: {len(pair)} {kind} arcs from {related}, not an early and a late one")
        for name in ("cell_rise", "cell_fall"):
            tables = [[group for group in arc.children if group.kind == name] for arc in pair]
            if [len(found) for found in tables] != [1, 1]:
                raise ValueError(f"{pin.name}: an arc from {related} has no single {name}")
            (early_start, early_end, early_rows), (late_start, late_end, late_rows) = \
                (table(text, found[0]) for found in tables)
            early_indices, late_indices = (templates.get(found[0].name, ([0.0], [0.0])) for found in tables)
            if not early_not_later((early_indices, early_rows), (late_indices, late_rows)):
                raise ValueError(f"{pin.name}: the first {name} arc from {related} is not the early one")
            edits.append((early_start, early_end, [[value * early for value in row] for row in early_rows]))
            edits.append((late_start, late_end, [[value * late for value in row] for row in late_rows]))
        derated += 1

if set(latencies) - shifted:
    raise ValueError(f"no setup check for {sorted(set(latencies) - shifted)}")
if not derated:
    raise ValueError("no clock-to-output arc")

for start, end, rows in sorted(edits, reverse=True):
    text = text[:start] + format_rows(rows) + text[end:]
with open(out_file, "w") as handle:
    handle.write(text)
print(f"liberty: {derated} clock-to-output arcs derated by {early} and {late}, "
      f"setup of {' '.join(sorted(shifted)) or 'no pin'} shifted by the clock latency that its bound ignores")
