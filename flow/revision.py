# Compares the narrowed floorplan's outline and pins with the base floorplan's. East pins keep their layer,
# shape and height, and so their order and spacing, and move with the east edge; every other pin stays put.
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", block)
        pins[name] = (layer.group(1), tuple(int(value) for value in layer.groups()[1:]),
                      int(place.group(1)), int(place.group(2)), place.group(3))
    return units, die, pins


base_units, base_die, base_pins = read_def(sys.argv[1])
units, die, pins = read_def(sys.argv[2])
faults = []

if units != base_units:
    faults.append(f"database units differ: {units} against {base_units}")
if [die[0], die[1], die[3]] != [base_die[0], base_die[1], base_die[3]]:
    faults.append(f"die {die} moves more than the east edge of {base_die}")
cut = base_die[2] - die[2]
site_width = 0.054
if abs(cut - 0.05 * base_die[2]) > site_width * units:
    faults.append(f"east edge moves in by {cut / units} um, not 5% of {base_die[2] / units} um")

if set(pins) != set(base_pins):
    faults.append(f"ports differ: {sorted(set(pins) ^ set(base_pins))[:10]}")

moved = 0
for name in sorted(set(pins) & set(base_pins)):
    layer, shape, x, y, orient = pins[name]
    base_layer, base_shape, base_x, base_y, base_orient = base_pins[name]
    east = base_x + base_shape[2] == base_die[2]
    expected_x = base_x - cut if east else base_x
    if (layer, shape, x, y, orient) != (base_layer, base_shape, expected_x, base_y, base_orient):
        faults.append(f"{name}: {layer} {shape} at ({x}, {y}) {orient}, base {base_layer} {base_shape} "
                      f"at ({base_x}, {base_y}) {base_orient}")
    moved += east

with open(sys.argv[3], "w") as report:
    report.write(f"die {die[2] / units} x {die[3] / units} um, east edge in by {cut / units} um\n")
    report.write(f"{len(pins)} pins, {moved} moved with the east edge, {len(faults)} faults\n")
    for fault in faults:
        report.write(fault + "\n")

for fault in faults[:20]:
    print("revision:", fault)
print(f"revision: {len(pins)} pins against the base floorplan, {moved} on the moved edge, {len(faults)} faults")
sys.exit(1 if faults else 0)
