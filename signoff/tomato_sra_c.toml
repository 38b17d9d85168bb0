include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes.toml", "signoff/power_base.toml"]
design = "design_c.json"

[files]
synth = "build/synth-c/tomato_sra.v"
def = "build/flow-c/6_final.def"
gds = "build/flow-c/6_final.gds"

# Stepping C against stepping B: the same cells in the same places, fill included, and the wires and vias
# of M1 to M7 alone changed: the route of the patch reaches M7. The layers listed keep every shape.
[frozen]
start = "build/flow-b/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "stepping C changes the window updates of a return on a context whose final size is known by rewiring spare cells"
