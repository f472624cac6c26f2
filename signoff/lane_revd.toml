include = "signoff/lane_revd.limits.toml"
# revision A's RTL of the lane, which every revision keeps, with its bench
design = "designs/lane.json"

[files]
synth = "build/revd/synth/lane/synth.v"
def = "build/revd/lane/final.def"
gds = "build/revd/lane/final.gds"

# power over the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lane.sdc"]

# pin budget, 60% of the period outside the partition (flow/sdc/lane.sdc)
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# spare boundary pins, unused until a metal-only change needs them
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare boundary inputs, which only a metal-only change connects"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare boundary outputs, tied low until a metal-only change drives them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains by placement"
