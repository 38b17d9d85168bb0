include = ["signoff/tomato_sra.limits.toml", "signoff/tomato_sra.common.toml", "signoff/modes.toml", "signoff/power_narrow.toml"]
design = "design_e.json"

[files]
synth = "build/synth-e/tomato_sra.v"
def = "build/flow-narrow-e/6_final.def"
gds = "build/flow-narrow-e/6_final.gds"

# against stepping E's base layout, as each revision is against its base; the east pins move with the east edge
# and keep their order and heights
[frozen]
start = "build/flow-e/6_final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["rel_*", "wup_*"]
reason = "the east edge moves in by 5% of the width, and the release and window-update pins move with it"
