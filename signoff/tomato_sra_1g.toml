include = ["signoff/tomato_sra_1g.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes_1g.toml",
  "signoff/power_base.toml"]
design = "design_1g.json"

[files]
synth = "build/synth-1g/tomato_sra.v"
def = "build/flow-1g/6_final.def"
gds = "build/flow-1g/6_final.gds"

# a drop-in for the 850 MHz base layout: the same outline, ports and pins, in the same order
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade replaces the 850 MHz base layout in the same place at the top"
