include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/power_base.toml"]
design = "design_b.json"

[files]
synth = "build/synth-b/tomato_sra.v"
def = "build/flow-b/6_final.def"
gds = "build/flow-b/6_final.gds"

# stepping B against stepping A: the ID change is made in metal alone, on spare cells
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
reason = "stepping B changes the identity register's read value by rewiring spare cells"
