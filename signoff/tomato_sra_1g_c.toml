include = ["signoff/tomato_sra_1g.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes_1g.toml",
  "signoff/power_base.toml"]
design = "design_1g_c.json"

[files]
synth = "build/synth-1g-c/tomato_sra.v"
def = "build/flow-1g-c/6_final.def"
gds = "build/flow-1g-c/6_final.gds"

# Stepping C against the 1 GHz grade's layout: the same cells in the same places, fill included, and the
# wires and vias of M1 to M7 alone changed: the route of the patch reaches M7. The layers listed keep every shape.
[frozen]
start = "build/flow-1g/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "stepping C changes the window updates of a return on a context whose final size is known by rewiring spare cells"
