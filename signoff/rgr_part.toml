include = "signoff/rgr_part.limits.toml"
design = "designs/rgr_part.json"

[files]
synth = "build/rgr_part/synth/rgr_part.v"
def = "build/rgr_part/final/rgr_part.def"
gds = "build/rgr_part/final/rgr_part.gds"

# The kit's memory views without their power groups, so that each macro counts the
# specification's figure alone (Makefile, MACRO VIEWS FOR SIGN-OFF)
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# The banks of the top, for its testbench, which runs the partition in place
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = [
  "req_flit[39]", "req_flit[40]", "req_flit[41]", "req_flit[42]", "req_flit[43]", "req_flit[44]", "req_flit[45]", "req_flit[46]",
  "req_flit[47]", "req_flit[48]", "req_flit[49]", "req_flit[50]", "req_flit[51]", "req_flit[52]", "req_flit[53]", "req_flit[54]",
  "req_flit[55]", "req_flit[56]", "req_flit[57]", "req_flit[58]", "req_flit[59]", "req_flit[60]", "req_flit[61]", "req_flit[62]",
  "req_flit[63]", "req_flit[64]", "req_flit[65]", "req_flit[66]", "req_flit[67]", "req_flit[68]", "req_flit[69]", "req_flit[70]",
  "req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]", "req_flit[76]", "req_flit[77]", "req_flit[78]",
  "req_flit[79]", "req_flit[80]", "req_flit[81]", "req_flit[82]", "req_flit[83]", "req_flit[84]", "req_flit[85]", "req_flit[86]",
  "req_flit[87]", "req_flit[88]", "req_flit[89]", "req_flit[90]", "req_flit[91]", "req_flit[92]", "req_flit[93]", "req_flit[94]",
  "req_flit[95]", "req_flit[96]", "req_flit[97]", "req_flit[98]", "req_flit[99]", "req_flit[100]", "req_flit[101]", "req_flit[102]",
  "req_flit[103]", "req_flit[104]", "req_flit[105]", "req_flit[106]", "req_flit[107]", "req_flit[108]", "req_flit[109]", "req_flit[110]",
  "req_flit[111]", "req_flit[112]", "req_flit[113]", "req_flit[114]", "req_flit[115]", "req_flit[116]", "req_flit[117]", "req_flit[118]",
  "req_flit[119]", "req_flit[120]", "req_flit[121]", "req_flit[122]", "req_flit[123]", "req_flit[124]", "req_flit[125]", "req_flit[126]",
  "req_flit[127]",
]
reason = "reserved bits of the request flit, which the partition ignores"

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

# The earliest lane data is the bank's clock to output, the valid bit a
# register's, as the functional constraints derive them, in shift too.
[[timing.port]]
name = "lane_rsp_data*"
modes = ["func", "shift"]
input_ns = [0.210, 0.705]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "lane_rsp_valid*"
modes = ["func", "shift"]
input_ns = [0.025, 0.705]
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
