include = "signoff/gain_revd.limits.toml"
# revision D's RTL of the gain: revision B's, with the floor's engage pulse on
# a port of its own, and the bench around it
design = "designs/gain_revd.json"

[files]
synth = "build/revd/synth/gain/synth.v"
def = "build/revd/gain/final.def"
gds = "build/revd/gain/final.gds"

# power over the sustained workload
[power]
workload = "test=workload,revision=D"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/gain_revd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gain_revd.sdc"]

# pin budget, 60% of the period outside the partition (flow/sdc/gain.sdc)
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# the top's and the lanes' regfiles, which the bench runs around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# spare boundary pins, all four free: the floor's engage pulse has a port of
# its own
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
