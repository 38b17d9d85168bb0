include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes.toml", "signoff/power_base.toml"]
design = "design_e.json"

[files]
synth = "build/synth-e/tomato_sra.v"
def = "build/flow-e/6_final.def"
gds = "build/flow-e/6_final.gds"

# Stepping E, new base layers of the 850 MHz grade, is a drop-in for the released 850 MHz base layout of
# stepping A: the same outline, ports and pins, in the same order
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "stepping E replaces the 850 MHz base layout in the same place at the top"
