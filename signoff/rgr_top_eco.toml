include = ["signoff/rgr_top_eco.limits.toml", "signoff/rgr_top.settings.toml"]
design = "build/eco/design.json"
patience = 3

# Release 1.1: the functional ECO on release 1.0.1's final top. The design file is the release's,
# pointed at the patched RTL, bench and model (tools/eco.mk, DESIGN FOR THE SIGN-OFF).
[files]
synth = "build/eco/synth/rgr_top.v"
def = "build/rgr_top/reset_eco/rgr_top.def"
gds = "build/rgr_top/reset_eco/rgr_top.gds"

# The ECO adds gates and repeaters in free sites and rewires their nets; nothing else of the
# release's layout may change. Added cells carry the eco_ prefix. _046381_ is the register port's
# old take gate, the NOR2 of cross_req and cross_ack_seen, whose loads move to eco_answer_gate.
[frozen]
start = "build/rgr_top/final/rgr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["eco_*", "_046381_"]
reason = "eco_* are the ECO's port, credit and answer gates and the repeaters of its reset branch; _046381_ is the take gate that eco_answer_gate replaces"

# GOALS OF THE ECO
# Set before its first layout run.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "cells_removed"
