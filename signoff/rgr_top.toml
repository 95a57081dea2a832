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
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, and the tester holds both resets still while the chains shift"

# BUMPS
# Feed points on the M9 strap under each bump's 16 um pad: bumps on a 48 um grid, power and ground
# in a checkerboard, VDD_SW only over the partitions. The power grid stage writes the same map.
[power]
sources.VDD = [
  ["M9", 23.360, 31.680], ["M9", 23.360, 37.680], ["M9", 23.360, 43.680],
  ["M9", 23.360, 127.680], ["M9", 23.360, 133.680], ["M9", 23.360, 139.680],
  ["M9", 71.360, 79.680], ["M9", 71.360, 85.680], ["M9", 71.360, 91.680],
  ["M9", 71.360, 175.680], ["M9", 71.360, 181.680], ["M9", 71.360, 187.680],
  ["M9", 119.360, 31.680], ["M9", 119.360, 37.680], ["M9", 119.360, 43.680],
  ["M9", 119.360, 127.680], ["M9", 119.360, 133.680], ["M9", 119.360, 139.680],
  ["M9", 167.360, 79.680], ["M9", 167.360, 85.680], ["M9", 167.360, 91.680],
  ["M9", 167.360, 175.680], ["M9", 167.360, 181.680], ["M9", 167.360, 187.680],
  ["M9", 167.360, 271.680], ["M9", 167.360, 277.680], ["M9", 167.360, 283.680],
  ["M9", 215.360, 31.680], ["M9", 215.360, 37.680], ["M9", 215.360, 43.680],
  ["M9", 215.360, 127.680], ["M9", 215.360, 133.680], ["M9", 215.360, 139.680],
  ["M9", 263.360, 79.680], ["M9", 263.360, 85.680], ["M9", 263.360, 91.680],
  ["M9", 263.360, 175.680], ["M9", 263.360, 181.680], ["M9", 263.360, 187.680],
  ["M9", 311.360, 31.680], ["M9", 311.360, 37.680], ["M9", 311.360, 43.680],
  ["M9", 311.360, 127.680], ["M9", 311.360, 133.680], ["M9", 311.360, 139.680],
  ["M9", 311.360, 223.680], ["M9", 311.360, 229.680], ["M9", 311.360, 235.680],
  ["M9", 359.360, 79.680], ["M9", 359.360, 85.680], ["M9", 359.360, 91.680],
  ["M9", 359.360, 175.680], ["M9", 359.360, 181.680], ["M9", 359.360, 187.680],
  ["M9", 407.360, 31.680], ["M9", 407.360, 37.680], ["M9", 407.360, 43.680],
  ["M9", 407.360, 127.680], ["M9", 407.360, 133.680], ["M9", 407.360, 139.680],
  ["M9", 455.360, 79.680], ["M9", 455.360, 85.680], ["M9", 455.360, 91.680],
  ["M9", 455.360, 175.680], ["M9", 455.360, 181.680], ["M9", 455.360, 187.680],
  ["M9", 503.360, 31.680], ["M9", 503.360, 37.680], ["M9", 503.360, 43.680],
  ["M9", 503.360, 127.680], ["M9", 503.360, 133.680], ["M9", 503.360, 139.680],
  ["M9", 551.360, 79.680], ["M9", 551.360, 85.680], ["M9", 551.360, 91.680],
  ["M9", 551.360, 175.680], ["M9", 551.360, 181.680], ["M9", 551.360, 187.680],
  ["M9", 599.360, 31.680], ["M9", 599.360, 37.680], ["M9", 599.360, 43.680],
  ["M9", 599.360, 127.680], ["M9", 599.360, 133.680], ["M9", 599.360, 139.680],
]
sources.VDD_SW = [
  ["M9", 23.360, 223.680], ["M9", 23.360, 229.680], ["M9", 23.360, 235.680],
  ["M9", 71.360, 271.680], ["M9", 71.360, 277.680], ["M9", 71.360, 283.680],
  ["M9", 119.360, 223.680], ["M9", 119.360, 229.680], ["M9", 119.360, 235.680],
  ["M9", 215.360, 223.680], ["M9", 215.360, 229.680], ["M9", 215.360, 235.680],
  ["M9", 263.360, 271.680], ["M9", 263.360, 277.680], ["M9", 263.360, 283.680],
  ["M9", 359.360, 271.680], ["M9", 359.360, 277.680], ["M9", 359.360, 283.680],
  ["M9", 407.360, 223.680], ["M9", 407.360, 229.680], ["M9", 407.360, 235.680],
  ["M9", 455.360, 271.680], ["M9", 455.360, 277.680], ["M9", 455.360, 283.680],
  ["M9", 503.360, 223.680], ["M9", 503.360, 229.680], ["M9", 503.360, 235.680],
  ["M9", 551.360, 271.680], ["M9", 551.360, 277.680], ["M9", 551.360, 283.680],
  ["M9", 599.360, 223.680], ["M9", 599.360, 229.680], ["M9", 599.360, 235.680],
]
sources.VSS = [
  ["M9", 31.360, 79.680], ["M9", 31.360, 85.680], ["M9", 31.360, 91.680],
  ["M9", 31.360, 175.680], ["M9", 31.360, 181.680], ["M9", 31.360, 187.680],
  ["M9", 31.360, 271.680], ["M9", 31.360, 277.680], ["M9", 31.360, 283.680],
  ["M9", 79.360, 31.680], ["M9", 79.360, 37.680], ["M9", 79.360, 43.680],
  ["M9", 79.360, 127.680], ["M9", 79.360, 133.680], ["M9", 79.360, 139.680],
  ["M9", 79.360, 223.680], ["M9", 79.360, 229.680], ["M9", 79.360, 235.680],
  ["M9", 127.360, 79.680], ["M9", 127.360, 85.680], ["M9", 127.360, 91.680],
  ["M9", 127.360, 175.680], ["M9", 127.360, 181.680], ["M9", 127.360, 187.680],
  ["M9", 127.360, 271.680], ["M9", 127.360, 277.680], ["M9", 127.360, 283.680],
  ["M9", 175.360, 31.680], ["M9", 175.360, 37.680], ["M9", 175.360, 43.680],
  ["M9", 175.360, 127.680], ["M9", 175.360, 133.680], ["M9", 175.360, 139.680],
  ["M9", 175.360, 223.680], ["M9", 175.360, 229.680], ["M9", 175.360, 235.680],
  ["M9", 223.360, 79.680], ["M9", 223.360, 85.680], ["M9", 223.360, 91.680],
  ["M9", 223.360, 175.680], ["M9", 223.360, 181.680], ["M9", 223.360, 187.680],
  ["M9", 223.360, 271.680], ["M9", 223.360, 277.680], ["M9", 223.360, 283.680],
  ["M9", 271.360, 31.680], ["M9", 271.360, 37.680], ["M9", 271.360, 43.680],
  ["M9", 271.360, 127.680], ["M9", 271.360, 133.680], ["M9", 271.360, 139.680],
  ["M9", 271.360, 223.680], ["M9", 271.360, 229.680], ["M9", 271.360, 235.680],
  ["M9", 319.360, 79.680], ["M9", 319.360, 85.680], ["M9", 319.360, 91.680],
  ["M9", 319.360, 175.680], ["M9", 319.360, 181.680], ["M9", 319.360, 187.680],
  ["M9", 319.360, 271.680], ["M9", 319.360, 277.680], ["M9", 319.360, 283.680],
  ["M9", 367.360, 31.680], ["M9", 367.360, 37.680], ["M9", 367.360, 43.680],
  ["M9", 367.360, 127.680], ["M9", 367.360, 133.680], ["M9", 367.360, 139.680],
  ["M9", 367.360, 223.680], ["M9", 367.360, 229.680], ["M9", 367.360, 235.680],
  ["M9", 415.360, 79.680], ["M9", 415.360, 85.680], ["M9", 415.360, 91.680],
  ["M9", 415.360, 175.680], ["M9", 415.360, 181.680], ["M9", 415.360, 187.680],
  ["M9", 415.360, 271.680], ["M9", 415.360, 277.680], ["M9", 415.360, 283.680],
  ["M9", 463.360, 31.680], ["M9", 463.360, 37.680], ["M9", 463.360, 43.680],
  ["M9", 463.360, 127.680], ["M9", 463.360, 133.680], ["M9", 463.360, 139.680],
  ["M9", 463.360, 223.680], ["M9", 463.360, 229.680], ["M9", 463.360, 235.680],
  ["M9", 511.360, 79.680], ["M9", 511.360, 85.680], ["M9", 511.360, 91.680],
  ["M9", 511.360, 175.680], ["M9", 511.360, 181.680], ["M9", 511.360, 187.680],
  ["M9", 511.360, 271.680], ["M9", 511.360, 277.680], ["M9", 511.360, 283.680],
  ["M9", 559.360, 31.680], ["M9", 559.360, 37.680], ["M9", 559.360, 43.680],
  ["M9", 559.360, 127.680], ["M9", 559.360, 133.680], ["M9", 559.360, 139.680],
  ["M9", 559.360, 223.680], ["M9", 559.360, 229.680], ["M9", 559.360, 235.680],
  ["M9", 607.360, 79.680], ["M9", 607.360, 85.680], ["M9", 607.360, 91.680],
  ["M9", 607.360, 175.680], ["M9", 607.360, 181.680], ["M9", 607.360, 187.680],
  ["M9", 607.360, 271.680], ["M9", 607.360, 277.680], ["M9", 607.360, 283.680],
]
