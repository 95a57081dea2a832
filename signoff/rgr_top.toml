include = ["signoff/rgr_top.limits.toml", "signoff/rgr_top.settings.toml"]
design = "design.json"
patience = 3

# The layout stage whose DEF is judged; -D stage=place runs the logic checks on the placement.
[vars]
stage = "final"

[files]
synth = "build/rgr_top/synth/rgr_top.v"
def = "build/rgr_top/$stage/rgr_top.def"
gds = "build/rgr_top/final/rgr_top.gds"
