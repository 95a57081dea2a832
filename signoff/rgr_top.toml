include = "signoff/rgr_top.limits.toml"
design = "design.json"
patience = 3

# The layout stage whose DEF is judged; -D stage=place runs the logic checks on the placement.
[vars]
stage = "final"

[files]
synth = "build/rgr_top/synth/rgr_top.v"
def = "build/rgr_top/$stage/rgr_top.def"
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

# REGISTER PORT WIDTH
# The widest register holds 16 bits and the only written one 2, so the upper read data is 0 and
# the upper write data is never read.
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]",
         "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]",
         "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]",
         "reg_rdata[31]"]
reason = "Registers are at most 16 bits wide (PART_STATUS), and the upper read data bits are tied to 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
         "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
         "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
         "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "POWER_CTRL, the only written register, takes bits 0 and 1"

# PORTS
# The scan chains are idle in operation, so the tester takes only a tenth of the period there.
[[timing.port]]
name = "scan_*"
modes = ["func", "off"]
input_ns = [0.0, 0.08]
output_ns = [0.0, 0.08]

# In shift mode every port keeps the functional shares of its 100 MHz clock, 40% at least.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.cross_ack"]
reason = "Request and acknowledge of the register port's four-phase handshake between rclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.want_off", "u_power.off_req_q", "u_power.rail_good_q"]
reason = "The sequencer's power-off request to rclk, and pwr_off_req and pwr_rail_good as registered on rclk back to clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "Access held on rclk while the cross request is up, read on clk only while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "Read data held on clk while the cross acknowledge is up, loaded on rclk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func", "off"]
reason = "Asynchronous resets, each entering every clock through a two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "off"]
reason = "In operation scan_en and scan_mode are 0, so the chains hold still and no register takes scan_in; the constraints time scan_in in shift mode only"

# BUMPS
# Feed points on the M9 strap under each bump's 16 um pad: bumps on a 48 um grid, power and ground
# in a checkerboard, VDD_SW only over the partitions. The power grid stage writes the same map.
[power]
sources.VDD = [
  ["M9", 24.980, 32.490], ["M9", 24.980, 35.490], ["M9", 24.980, 38.490],
  ["M9", 24.980, 41.490], ["M9", 24.980, 44.490], ["M9", 24.980, 128.490],
  ["M9", 24.980, 131.490], ["M9", 24.980, 134.490], ["M9", 24.980, 137.490],
  ["M9", 24.980, 140.490], ["M9", 72.980, 80.490], ["M9", 72.980, 83.490],
  ["M9", 72.980, 86.490], ["M9", 72.980, 89.490], ["M9", 72.980, 92.490],
  ["M9", 72.980, 176.490], ["M9", 72.980, 179.490], ["M9", 72.980, 182.490],
  ["M9", 72.980, 185.490], ["M9", 72.980, 188.490], ["M9", 120.980, 32.490],
  ["M9", 120.980, 35.490], ["M9", 120.980, 38.490], ["M9", 120.980, 41.490],
  ["M9", 120.980, 44.490], ["M9", 120.980, 128.490], ["M9", 120.980, 131.490],
  ["M9", 120.980, 134.490], ["M9", 120.980, 137.490], ["M9", 120.980, 140.490],
  ["M9", 168.980, 80.490], ["M9", 168.980, 83.490], ["M9", 168.980, 86.490],
  ["M9", 168.980, 89.490], ["M9", 168.980, 92.490], ["M9", 168.980, 176.490],
  ["M9", 168.980, 179.490], ["M9", 168.980, 182.490], ["M9", 168.980, 185.490],
  ["M9", 168.980, 188.490], ["M9", 216.980, 32.490], ["M9", 216.980, 35.490],
  ["M9", 216.980, 38.490], ["M9", 216.980, 41.490], ["M9", 216.980, 44.490],
  ["M9", 216.980, 128.490], ["M9", 216.980, 131.490], ["M9", 216.980, 134.490],
  ["M9", 216.980, 137.490], ["M9", 216.980, 140.490], ["M9", 264.980, 80.490],
  ["M9", 264.980, 83.490], ["M9", 264.980, 86.490], ["M9", 264.980, 89.490],
  ["M9", 264.980, 92.490], ["M9", 264.980, 176.490], ["M9", 264.980, 179.490],
  ["M9", 264.980, 182.490], ["M9", 264.980, 185.490], ["M9", 264.980, 188.490],
  ["M9", 312.980, 32.490], ["M9", 312.980, 35.490], ["M9", 312.980, 38.490],
  ["M9", 312.980, 41.490], ["M9", 312.980, 44.490], ["M9", 312.980, 128.490],
  ["M9", 312.980, 131.490], ["M9", 312.980, 134.490], ["M9", 312.980, 137.490],
  ["M9", 312.980, 140.490], ["M9", 312.980, 224.490], ["M9", 312.980, 227.490],
  ["M9", 312.980, 230.490], ["M9", 312.980, 233.490], ["M9", 312.980, 236.490],
  ["M9", 360.980, 80.490], ["M9", 360.980, 83.490], ["M9", 360.980, 86.490],
  ["M9", 360.980, 89.490], ["M9", 360.980, 92.490], ["M9", 360.980, 176.490],
  ["M9", 360.980, 179.490], ["M9", 360.980, 182.490], ["M9", 360.980, 185.490],
  ["M9", 360.980, 188.490], ["M9", 408.980, 32.490], ["M9", 408.980, 35.490],
  ["M9", 408.980, 38.490], ["M9", 408.980, 41.490], ["M9", 408.980, 44.490],
  ["M9", 408.980, 128.490], ["M9", 408.980, 131.490], ["M9", 408.980, 134.490],
  ["M9", 408.980, 137.490], ["M9", 408.980, 140.490], ["M9", 456.980, 80.490],
  ["M9", 456.980, 83.490], ["M9", 456.980, 86.490], ["M9", 456.980, 89.490],
  ["M9", 456.980, 92.490], ["M9", 456.980, 176.490], ["M9", 456.980, 179.490],
  ["M9", 456.980, 182.490], ["M9", 456.980, 185.490], ["M9", 456.980, 188.490],
  ["M9", 504.980, 32.490], ["M9", 504.980, 35.490], ["M9", 504.980, 38.490],
  ["M9", 504.980, 41.490], ["M9", 504.980, 44.490], ["M9", 504.980, 128.490],
  ["M9", 504.980, 131.490], ["M9", 504.980, 134.490], ["M9", 504.980, 137.490],
  ["M9", 504.980, 140.490], ["M9", 552.980, 80.490], ["M9", 552.980, 83.490],
  ["M9", 552.980, 86.490], ["M9", 552.980, 89.490], ["M9", 552.980, 92.490],
  ["M9", 552.980, 176.490], ["M9", 552.980, 179.490], ["M9", 552.980, 182.490],
  ["M9", 552.980, 185.490], ["M9", 552.980, 188.490], ["M9", 600.980, 32.490],
  ["M9", 600.980, 35.490], ["M9", 600.980, 38.490], ["M9", 600.980, 41.490],
  ["M9", 600.980, 44.490], ["M9", 600.980, 128.490], ["M9", 600.980, 131.490],
  ["M9", 600.980, 134.490], ["M9", 600.980, 137.490], ["M9", 600.980, 140.490],
]
sources.VDD_SW = [
  ["M9", 24.980, 224.490], ["M9", 24.980, 227.490], ["M9", 24.980, 230.490],
  ["M9", 24.980, 233.490], ["M9", 24.980, 236.490], ["M9", 72.980, 272.490],
  ["M9", 72.980, 275.490], ["M9", 72.980, 278.490], ["M9", 72.980, 281.490],
  ["M9", 72.980, 284.490], ["M9", 120.980, 224.490], ["M9", 120.980, 227.490],
  ["M9", 120.980, 230.490], ["M9", 120.980, 233.490], ["M9", 120.980, 236.490],
  ["M9", 216.980, 224.490], ["M9", 216.980, 227.490], ["M9", 216.980, 230.490],
  ["M9", 216.980, 233.490], ["M9", 216.980, 236.490], ["M9", 264.980, 272.490],
  ["M9", 264.980, 275.490], ["M9", 264.980, 278.490], ["M9", 264.980, 281.490],
  ["M9", 264.980, 284.490], ["M9", 360.980, 272.490], ["M9", 360.980, 275.490],
  ["M9", 360.980, 278.490], ["M9", 360.980, 281.490], ["M9", 360.980, 284.490],
  ["M9", 408.980, 224.490], ["M9", 408.980, 227.490], ["M9", 408.980, 230.490],
  ["M9", 408.980, 233.490], ["M9", 408.980, 236.490], ["M9", 456.980, 272.490],
  ["M9", 456.980, 275.490], ["M9", 456.980, 278.490], ["M9", 456.980, 281.490],
  ["M9", 456.980, 284.490], ["M9", 504.980, 224.490], ["M9", 504.980, 227.490],
  ["M9", 504.980, 230.490], ["M9", 504.980, 233.490], ["M9", 504.980, 236.490],
  ["M9", 552.980, 272.490], ["M9", 552.980, 275.490], ["M9", 552.980, 278.490],
  ["M9", 552.980, 281.490], ["M9", 552.980, 284.490], ["M9", 600.980, 224.490],
  ["M9", 600.980, 227.490], ["M9", 600.980, 230.490], ["M9", 600.980, 233.490],
  ["M9", 600.980, 236.490],
]
sources.VSS = [
  ["M9", 32.980, 80.490], ["M9", 32.980, 83.490], ["M9", 32.980, 86.490],
  ["M9", 32.980, 89.490], ["M9", 32.980, 92.490], ["M9", 32.980, 176.490],
  ["M9", 32.980, 179.490], ["M9", 32.980, 182.490], ["M9", 32.980, 185.490],
  ["M9", 32.980, 188.490], ["M9", 32.980, 272.490], ["M9", 32.980, 275.490],
  ["M9", 32.980, 278.490], ["M9", 32.980, 281.490], ["M9", 32.980, 284.490],
  ["M9", 80.980, 32.490], ["M9", 80.980, 35.490], ["M9", 80.980, 38.490],
  ["M9", 80.980, 41.490], ["M9", 80.980, 44.490], ["M9", 80.980, 128.490],
  ["M9", 80.980, 131.490], ["M9", 80.980, 134.490], ["M9", 80.980, 137.490],
  ["M9", 80.980, 140.490], ["M9", 80.980, 224.490], ["M9", 80.980, 227.490],
  ["M9", 80.980, 230.490], ["M9", 80.980, 233.490], ["M9", 80.980, 236.490],
  ["M9", 128.980, 80.490], ["M9", 128.980, 83.490], ["M9", 128.980, 86.490],
  ["M9", 128.980, 89.490], ["M9", 128.980, 92.490], ["M9", 128.980, 176.490],
  ["M9", 128.980, 179.490], ["M9", 128.980, 182.490], ["M9", 128.980, 185.490],
  ["M9", 128.980, 188.490], ["M9", 128.980, 272.490], ["M9", 128.980, 275.490],
  ["M9", 128.980, 278.490], ["M9", 128.980, 281.490], ["M9", 128.980, 284.490],
  ["M9", 176.980, 32.490], ["M9", 176.980, 35.490], ["M9", 176.980, 38.490],
  ["M9", 176.980, 41.490], ["M9", 176.980, 44.490], ["M9", 176.980, 128.490],
  ["M9", 176.980, 131.490], ["M9", 176.980, 134.490], ["M9", 176.980, 137.490],
  ["M9", 176.980, 140.490], ["M9", 176.980, 224.490], ["M9", 176.980, 227.490],
  ["M9", 176.980, 230.490], ["M9", 176.980, 233.490], ["M9", 176.980, 236.490],
  ["M9", 224.980, 80.490], ["M9", 224.980, 83.490], ["M9", 224.980, 86.490],
  ["M9", 224.980, 89.490], ["M9", 224.980, 92.490], ["M9", 224.980, 176.490],
  ["M9", 224.980, 179.490], ["M9", 224.980, 182.490], ["M9", 224.980, 185.490],
  ["M9", 224.980, 188.490], ["M9", 224.980, 272.490], ["M9", 224.980, 275.490],
  ["M9", 224.980, 278.490], ["M9", 224.980, 281.490], ["M9", 224.980, 284.490],
  ["M9", 272.980, 32.490], ["M9", 272.980, 35.490], ["M9", 272.980, 38.490],
  ["M9", 272.980, 41.490], ["M9", 272.980, 44.490], ["M9", 272.980, 128.490],
  ["M9", 272.980, 131.490], ["M9", 272.980, 134.490], ["M9", 272.980, 137.490],
  ["M9", 272.980, 140.490], ["M9", 272.980, 224.490], ["M9", 272.980, 227.490],
  ["M9", 272.980, 230.490], ["M9", 272.980, 233.490], ["M9", 272.980, 236.490],
  ["M9", 320.980, 80.490], ["M9", 320.980, 83.490], ["M9", 320.980, 86.490],
  ["M9", 320.980, 89.490], ["M9", 320.980, 92.490], ["M9", 320.980, 176.490],
  ["M9", 320.980, 179.490], ["M9", 320.980, 182.490], ["M9", 320.980, 185.490],
  ["M9", 320.980, 188.490], ["M9", 320.980, 272.490], ["M9", 320.980, 275.490],
  ["M9", 320.980, 278.490], ["M9", 320.980, 281.490], ["M9", 320.980, 284.490],
  ["M9", 368.980, 32.490], ["M9", 368.980, 35.490], ["M9", 368.980, 38.490],
  ["M9", 368.980, 41.490], ["M9", 368.980, 44.490], ["M9", 368.980, 128.490],
  ["M9", 368.980, 131.490], ["M9", 368.980, 134.490], ["M9", 368.980, 137.490],
  ["M9", 368.980, 140.490], ["M9", 368.980, 224.490], ["M9", 368.980, 227.490],
  ["M9", 368.980, 230.490], ["M9", 368.980, 233.490], ["M9", 368.980, 236.490],
  ["M9", 416.980, 80.490], ["M9", 416.980, 83.490], ["M9", 416.980, 86.490],
  ["M9", 416.980, 89.490], ["M9", 416.980, 92.490], ["M9", 416.980, 176.490],
  ["M9", 416.980, 179.490], ["M9", 416.980, 182.490], ["M9", 416.980, 185.490],
  ["M9", 416.980, 188.490], ["M9", 416.980, 272.490], ["M9", 416.980, 275.490],
  ["M9", 416.980, 278.490], ["M9", 416.980, 281.490], ["M9", 416.980, 284.490],
  ["M9", 464.980, 32.490], ["M9", 464.980, 35.490], ["M9", 464.980, 38.490],
  ["M9", 464.980, 41.490], ["M9", 464.980, 44.490], ["M9", 464.980, 128.490],
  ["M9", 464.980, 131.490], ["M9", 464.980, 134.490], ["M9", 464.980, 137.490],
  ["M9", 464.980, 140.490], ["M9", 512.980, 80.490], ["M9", 512.980, 83.490],
  ["M9", 512.980, 86.490], ["M9", 512.980, 89.490], ["M9", 512.980, 92.490],
  ["M9", 512.980, 176.490], ["M9", 512.980, 179.490], ["M9", 512.980, 182.490],
  ["M9", 512.980, 185.490], ["M9", 512.980, 188.490], ["M9", 512.980, 272.490],
  ["M9", 512.980, 275.490], ["M9", 512.980, 278.490], ["M9", 512.980, 281.490],
  ["M9", 512.980, 284.490], ["M9", 560.980, 32.490], ["M9", 560.980, 35.490],
  ["M9", 560.980, 38.490], ["M9", 560.980, 41.490], ["M9", 560.980, 44.490],
  ["M9", 560.980, 128.490], ["M9", 560.980, 131.490], ["M9", 560.980, 134.490],
  ["M9", 560.980, 137.490], ["M9", 560.980, 140.490], ["M9", 560.980, 224.490],
  ["M9", 560.980, 227.490], ["M9", 560.980, 230.490], ["M9", 560.980, 233.490],
  ["M9", 560.980, 236.490], ["M9", 608.980, 80.490], ["M9", 608.980, 83.490],
  ["M9", 608.980, 86.490], ["M9", 608.980, 89.490], ["M9", 608.980, 92.490],
  ["M9", 608.980, 176.490], ["M9", 608.980, 179.490], ["M9", 608.980, 182.490],
  ["M9", 608.980, 185.490], ["M9", 608.980, 188.490], ["M9", 608.980, 272.490],
  ["M9", 608.980, 275.490], ["M9", 608.980, 278.490], ["M9", 608.980, 281.490],
  ["M9", 608.980, 284.490],
]
