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

# Port budgets of the partition: the outside's share in operation, as the
# functional constraints derive it from the top's budgets and the bank read path.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.348]
output_ns = [0.0, 0.368]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.348]
output_ns = [0.0, 0.368]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "lane_req_*"
modes = ["func"]
output_ns = [0.0, 0.499]
load_ff = 4

[[timing.port]]
name = "lane_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.705]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "drain"
modes = ["func"]
input_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.416]
load_ff = 4

[[timing.port]]
name = "err*"
modes = ["func"]
output_ns = [0.0, 0.416]
load_ff = 4

# The reset, the clock and the scan ports in operation, and every port in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
