import argparse
import glob
import gzip
import os
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--outline", required=True)
parser.add_argument("--mode", choices=["func", "shift"], default="func")
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corners", nargs="*", default=["SS", "FF"])
parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 4 -exit")
parser.add_argument("--threshold", type=float, default=5.0)
parser.add_argument("--liberty", default="", help="a timing model that stands in for the views' own")
parser.add_argument("--lef", default="", help="an abstract that stands in for the views' own")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
faults = []


def fault(text):
    faults.append(f"{args.outline} {args.mode}: {text}")


def read(path):
    with open(path) as handle:
        return handle.read()


# pins of the final DEF and of the abstract, in database units
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        shapes = set()
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if not place:
                raise ValueError(f"pin {name} has a port without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orient]
            for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.add((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
        if not shapes:
            raise ValueError(f"pin {name} has no shape in {path}")
        pins[name] = shapes
    return units, die, pins


def lef_pins(path, units):
    text = read(path)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not re.search(r"^\s*CLASS BLOCK ;", text, re.M) or not size:
        raise ValueError(f"{path} has no block class or size")
    die = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise ValueError(f"unreadable shape of pin {name}: {line.strip()}")
                shapes.add((layer, *(round(float(value) * units) for value in words[1:5])))
        if not shapes:
            raise ValueError(f"pin {name} has no shape in {path}")
        pins[name] = shapes
    return die, pins


units, die, reference_pins = def_pins(args.def_file)
lef_file = args.lef or f"{args.views}/tomato_sra.lef"
lef_die, abstract_pins = lef_pins(lef_file, units)
if lef_die != die:
    fault(f"abstract size {lef_die} differs from the die {die}")
for name in sorted(set(reference_pins) | set(abstract_pins)):
    if name not in abstract_pins:
        fault(f"pin {name} is missing from the abstract")
    elif name not in reference_pins:
        fault(f"pin {name} of the abstract is not in the DEF")
    elif abstract_pins[name] != reference_pins[name]:
        extra = sorted(abstract_pins[name] - reference_pins[name])[:2]
        missing = sorted(reference_pins[name] - abstract_pins[name])[:2]
        fault(f"pin {name} differs: abstract has {extra}, DEF has {missing}")
print(f"readback: {args.outline}: {len(abstract_pins)} abstract pins against {len(reference_pins)} DEF pins")

# wrapper top with the block's ports
netlist = read(f"{args.views}/tomato_sra.v")
header = netlist[netlist.index("module tomato_sra"):netlist.index("endmodule")]
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
if not declarations:
    raise ValueError("no port declarations in the block's netlist")
names = [name for _, _, name in declarations]
wrapper = [f"module views_top ({', '.join(names)});"]
wrapper += [f"  {direction} {bus}{name};" for direction, bus, name in declarations]
wrapper.append(f"  tomato_sra block ({', '.join(f'.{name}({name})' for name in names)});")
wrapper.append("endmodule")
with open(f"{args.work}/views_top.v", "w") as handle:
    handle.write("\n".join(wrapper) + "\n")

# The same port budgets on both sides, counted from the clock at the port, since the wrapper has no register to
# refer to. The flat block keeps its derates, which the model holds within its arcs. The wrapper has no tree of
# its own, so its propagated clocks are ideal up to the block's pins, where the model's clock tree paths take
# over. Neither side has a driving cell on the clocks.
constraints = read(f"{args.views}/tomato_sra_{args.mode}.sdc")
clock_ports = set(re.findall(r"^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]$", constraints, re.M))
flat, model = [], []
for line in constraints.splitlines():
    line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
    driven = re.match(r"set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]$", line)
    if driven and set(driven.group(1).split()) <= clock_ports:
        continue
    flat.append(line)
    if not re.match(r"set_timing_derate ", line):
        model.append(line)
if not clock_ports or any("-reference_pin" in line for line in flat if not line.startswith("#")):
    raise ValueError(f"the {args.mode} constraints have no clock or an unresolved reference pin")
for side, lines in (("flat", flat), ("model", model)):
    with open(f"{args.work}/{side}.sdc", "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The kit's clock gates put the condition (ENA) + (!ENA * SE) on their falling arc from CLK to GCLK, and the
# timer then takes scan_en at 1 for a constant that stops the clock at every gate, so the gated registers
# of the shift mode go unclocked. Sign-off reads the gates without that condition, and so do both sides here,
# from a run-time copy of the corner's cells.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def without_gate_condition(text, name):
    stack = []
    kept = []
    dropped = 0
    for line in text.splitlines(True):
        words = line.strip()
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", words)
        if header:
            stack.append((header.group(1), header.group(2).strip().strip('"')))
        elif words == "}":
            stack.pop()
        elif (words == GATE_CONDITION and [kind for kind, _ in stack] == ["library", "cell", "pin", "timing"]
              and stack[1][1].startswith("ICG") and stack[2][1] == "GCLK"):
            dropped += 1
            continue
        kept.append(line)
    if stack or not dropped:
        raise ValueError(f"{name}: no clock gate condition found, or unbalanced groups")
    return "".join(kept)


def prepare_cells(corner):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    folder = f"{args.work}/cells_{corner}"
    os.makedirs(folder, exist_ok=True)
    for path in glob.glob(f"{kit}/asap7sc7p5t_*_{corner}_nldm_*.lib*"):
        name = os.path.basename(path)
        target = f"{folder}/{name}"
        if os.path.lexists(target):
            os.remove(target)
        if "_SEQ_" in name:
            text = gzip.open(path, "rt").read() if name.endswith(".gz") else read(path)
            with open(target.removesuffix(".gz"), "w") as handle:
                handle.write(without_gate_condition(text, name))
        else:
            os.symlink(path, target)
    return folder


# the functional models keep the plain names, those of other modes carry the mode's
def liberty_file(corner):
    if args.liberty:
        return args.liberty
    infix = "" if args.mode == "func" else f"_{args.mode}"
    return f"{args.views}/tomato_sra{infix}_{corner}.lib"


def run_side(side, corner):
    table = f"{args.work}/{side}_{corner}.tsv"
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, READBACK_SIDE=side, READBACK_CORNER=corner, READBACK_VIEWS=args.views,
                       READBACK_LIBERTY=liberty_file(corner), READBACK_LEF=lef_file, READBACK_CELLS=cells[corner],
                       READBACK_SDC=f"{args.work}/{side}.sdc", READBACK_WRAPPER=f"{args.work}/views_top.v",
                       READBACK_OUT=table)
    log = f"{args.work}/{side}_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.openroad) + ["checks/views_readback.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(table):
        print("".join(read(log).splitlines(True)[-10:]))
        raise RuntimeError(f"{side} timing at {corner} failed, see {log}")
    rows = {}
    lines = read(table).splitlines()
    if lines[0].split("\t") != ["port", "direction", "setup", "hold", "arrival_max", "arrival_min"]:
        raise ValueError(f"unexpected header in {table}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"unreadable line in {table}: {line}")
        rows[fields[0]] = fields[1:]
    if not rows:
        raise ValueError(f"no ports in {table}")
    return rows


cells = {corner: prepare_cells(corner) for corner in args.corners}
QUANTITIES = (("setup", 1), ("hold", 2), ("arrival_max", 3), ("arrival_min", 4))
summary = []
for corner in args.corners:
    flat_rows = run_side("flat", corner)
    model_rows = run_side("model", corner)
    for name in sorted(set(flat_rows) ^ set(model_rows)):
        fault(f"{corner}: port {name} is only in the {'flat' if name in flat_rows else 'model'} timing")
    differences = []
    compared = 0
    unchecked = []
    with open(f"{args.work}/compare_{corner}.tsv", "w") as table:
        table.write("port\tquantity\tflat\tmodel\tdifference\n")
        for name in sorted(set(flat_rows) & set(model_rows)):
            if flat_rows[name][0] != model_rows[name][0]:
                fault(f"{corner}: port {name} is {flat_rows[name][0]} flat and {model_rows[name][0]} in the model")
                continue
            if flat_rows[name][0] != "clock" and all(rows[name][column] in ("-", "none")
                                                     for rows in (flat_rows, model_rows) for _, column in QUANTITIES):
                unchecked.append(name)
            for quantity, column in QUANTITIES:
                flat_value, model_value = flat_rows[name][column], model_rows[name][column]
                if flat_value == model_value and flat_value in ("-", "none"):
                    continue
                if "none" in (flat_value, model_value):
                    fault(f"{corner}: port {name} has {quantity} {flat_value} flat and {model_value} in the model")
                    continue
                try:
                    difference = float(model_value) - float(flat_value)
                except ValueError:
                    fault(f"{corner}: port {name} {quantity}: can't read '{flat_value}' or '{model_value}'")
                    continue
                compared += 1
                differences.append((abs(difference), difference, name, quantity, flat_value, model_value))
                table.write(f"{name}\t{quantity}\t{flat_value}\t{model_value}\t{difference:.2f}\n")
    if not compared:
        fault(f"{corner}: no figure was compared")
    differences.sort(reverse=True)
    print(f"\nreadback: {args.outline} {args.mode} {corner}: {len(flat_rows)} ports, {compared} figures compared "
          f"(model less flat, ps)")
    print(f"  {'quantity':<12} {'figures':>7} {'largest':>9}  port")
    for quantity, _ in QUANTITIES:
        own = [item for item in differences if item[3] == quantity]
        if own:
            print(f"  {quantity:<12} {len(own):>7} {own[0][1]:>9.2f}  {own[0][2]}")
    if unchecked:
        print(f"  {len(unchecked)} ports without any check on either side: {' '.join(unchecked[:8])}"
              f"{' ...' if len(unchecked) > 8 else ''}")
    print(f"  the ten largest differences:")
    print(f"  {'port':<22} {'quantity':<12} {'flat':>9} {'model':>9} {'difference':>10}")
    for _, difference, name, quantity, flat_value, model_value in differences[:10]:
        print(f"  {name:<22} {quantity:<12} {flat_value:>9} {model_value:>9} {difference:>10.2f}")
    for _, difference, name, quantity, flat_value, model_value in differences:
        if abs(difference) > args.threshold:
            fault(f"{corner}: port {name} {quantity} differs by {difference:.2f} ps "
                  f"(flat {flat_value}, model {model_value}), more than {args.threshold} ps")
    summary.append((corner, compared, differences[0][1] if differences else 0.0))

for text in faults[:30]:
    print("readback: FAIL,", text)
if len(faults) > 30:
    print(f"readback: {len(faults) - 30} more faults")
worst = ", ".join(f"{corner} {largest:+.2f} ps over {count} figures" for corner, count, largest in summary)
worst = worst or "timing not compared"
verdict = "FAIL" if faults else "PASS"
print(f"readback: {args.outline} {args.mode} {verdict}, {len(faults)} faults; largest differences {worst}")
sys.exit(1 if faults else 0)
