include = ["signoff/tomato_sra_1g.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes_1g.toml",
  "signoff/power_base.toml"]
design = "design_1g_e.json"

[files]
synth = "build/synth-1g-e/tomato_sra.v"
def = "build/flow-1g-e/6_final.def"
gds = "build/flow-1g-e/6_final.gds"

# Stepping E, new base layers of the 1 GHz grade, is a drop-in for the released 850 MHz base layout of stepping A:
# the same outline, ports and pins, in the same order
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "stepping E replaces the 850 MHz base layout in the same place at the top"
