include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes.toml", "signoff/power_base.toml"]
design = "design_b.json"

[files]
synth = "build/synth-b/tomato_sra.v"
def = "build/flow-b/6_final.def"
gds = "build/flow-b/6_final.gds"

# Stepping B against stepping A: the same cells in the same places, fill included, and the wires and vias
# of M1 to M4 alone changed. The layers listed keep every shape.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "stepping B changes the identity register's read value by rewiring spare cells"
