include = ["signoff/ellijay_revd.limits.toml", "signoff/ellijay.power.toml"]
design = "designs/ellijay_revd.json"

[files]
synth = "build/revd/synth/ellijay/synth.v"
def = "build/revd/ellijay/final.def"
gds = "build/revd/ellijay/final.gds"

# power over the sustained workload
[power]
workload = "test=workload,revision=D"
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

# partitions of revision D
[[macro]]
name = "gain"
report = "build/signoff/gain_revd/report.json"
lef = "build/revd/gain/gain.lef"
gds = "build/revd/gain/final.gds"
lib = { slow = "build/revd/gain/gain_slow.lib", typical = "build/revd/gain/gain_typical.lib", fast = "build/revd/gain/gain_fast.lib" }

[[macro]]
name = "lane"
report = "build/signoff/lane_revd/report.json"
lef = "build/revd/lane/lane.lef"
gds = "build/revd/lane/final.gds"
lib = { slow = "build/revd/lane/lane_slow.lib", typical = "build/revd/lane/lane_typical.lib", fast = "build/revd/lane/lane_fast.lib" }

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
