include = ["signoff/tomato_sra_1g.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes_1g.toml",
  "signoff/power_narrow.toml"]
design = "design_1g_e.json"

[files]
synth = "build/synth-1g-e/tomato_sra.v"
def = "build/flow-narrow-1g-e/6_final.def"
gds = "build/flow-narrow-1g-e/6_final.gds"

# against stepping E's base layout, as each revision is against its base; the east pins move with the east edge
# and keep their order and heights
[frozen]
start = "build/flow-1g-e/6_final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["rel_*", "wup_*"]
reason = "the east edge moves in by 5% of the width, and the release and window-update pins move with it"
