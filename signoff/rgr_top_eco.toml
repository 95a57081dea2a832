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
# release's layout may change. The added cells, all named eco_*, change none of the kept items and
# count as cells_added, so only the removed cell is listed: _046381_, the register port's take
# gate (NOR2 of cross_req and cross_ack_seen), whose loads move to eco_answer_gate, a NOR3 that
# also reads the inverted rst_rclk_n.
[frozen]
start = "build/rgr_top/final/rgr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_046381_"]
reason = "_046381_ is the take gate of the register port's answer, replaced by eco_answer_gate"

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
