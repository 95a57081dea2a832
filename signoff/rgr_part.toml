include = "signoff/rgr_part.limits.toml"
design = "designs/rgr_part.json"

[files]
synth = "build/rgr_part/synth/rgr_part.v"
def = "build/rgr_part/final/rgr_part.def"
gds = "build/rgr_part/final/rgr_part.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rgr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgr_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
