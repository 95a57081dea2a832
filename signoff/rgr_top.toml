include = "signoff/rgr_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rgr_top/synth/rgr_top.v"
def = "build/rgr_top/final/rgr_top.def"
gds = "build/rgr_top/final/rgr_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rgr_part"
lef = "build/rgr_part/views/rgr_part.lef"
gds = "build/rgr_part/final/rgr_part.gds"
lib = { slow = "build/rgr_part/views/rgr_part_slow.lib", typical = "build/rgr_part/views/rgr_part_typical.lib", fast = "build/rgr_part/views/rgr_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rgr_top.func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/rgr_top.off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
