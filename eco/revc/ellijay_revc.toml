include = ["signoff/ellijay.limits.toml", "signoff/ellijay.power.toml"]
design = "designs/ellijay_revc.json"

[files]
synth = "build/revc/synth/ellijay/reference.v"
def = "build/revc/ellijay/final.def"
gds = "build/revc/ellijay/final.gds"

# metal-only change on the routed revision A
[frozen]
start = "build/ellijay/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
reason = "revision C changes masks from V1 up on the placement and clock tree of revision A, on top of revision B"

# power over the sustained workload
[power]
workload = "test=workload,revision=C"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/ellijay.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ellijay.sdc"]

# scan inputs in functional mode, where the locked limits give them no budget
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0.0, 40.0]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# partitions: the gain of revision B, the lanes of revision A
[[macro]]
name = "gain"
report = "build/signoff/gain_revb/report.json"
lef = "build/revb/gain/gain.lef"
gds = "build/revb/gain/final.gds"
lib = { slow = "build/revb/gain/gain_slow.lib", typical = "build/revb/gain/gain_typical.lib", fast = "build/revb/gain/gain_fast.lib" }

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin enters its domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.ack"]
reason = "the register port's request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_write", "u_register_port.command_address", "u_register_port.command_data",
        "u_register_port.held_data"]
reason = "the command is held while the synchronized request is high, and the read data while the acknowledge is"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains by placement"

# register write data
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 23, and the interface ignores those bits on a write"
