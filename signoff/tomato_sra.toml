include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes.toml", "signoff/power_base.toml"]
design = "design.json"

[files]
synth = "build/synth/tomato_sra.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"
