import argparse
import re
import sys

parser = argparse.ArgumentParser(description="turn a plain spare flip-flop of a layout netlist into a scan spare")
parser.add_argument("mode", choices=("off", "stitched", "foreign"))
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--spare", default="spare_00_dff_0")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
statement = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

statements = [(match, dict(pin.findall(match.group(3)))) for match in statement.finditer(text)]
spare = next((item for item in statements if item[0].group(2) == arguments.spare), None)
if spare is None or not spare[0].group(1).startswith("DFFHQN"):
    sys.exit("scan spare case: no plain spare flip-flop {} in {}".format(arguments.spare, arguments.netlist))
match, pins = spare

# a scan flip-flop on the spare's own clock net, to stitch the spare in front of
victim = next((item for item in statements if item[0].group(1).startswith("SDFH") and "SI" in item[1]
               and item[1].get("CLK") == pins["CLK"] and "first_stage" not in item[0].group(2)), None)
if victim is None and arguments.mode != "off":
    sys.exit("scan spare case: no scan flip-flop on {} in {}".format(pins["CLK"], arguments.netlist))

name = arguments.spare.replace("_dff_", "_sdff_")
low = pins["D"]
clock = "ring_clk" if arguments.mode == "foreign" else pins["CLK"]
edits = []

if arguments.mode == "off":
    links = ".SI({})".format(low)
else:
    victim_match, victim_pins = victim
    link = name + "_scan"
    links = ".SI({}),\n    .QN({})".format(victim_pins["SI"], link)
    start, end = victim_match.span()
    edits.append((start, end, victim_match.group(0).replace(".SI({})".format(victim_pins["SI"]), ".SI({})".format(link))))
    header = re.search(r"^ wire ", text, re.M)
    edits.append((header.start(), header.start(), " wire {};\n".format(link)))
replacement = " SDFHx1_ASAP7_75t_R {} (.CLK({}),\n    .D({}),\n    .SE(scan_en),\n    {});\n".format(
    name, clock, low, links)
edits.append((match.start(), match.end(), replacement))

for start, end, new in sorted(edits, reverse=True):
    text = text[:start] + new + text[end:]
open(arguments.out, "w").write(text)
print("scan spare case: {} made a scan spare {} ({}) in {}".format(arguments.spare, name, arguments.mode, arguments.out))
