include = "signoff/gain.limits.toml"
design = "designs/gain_revb.json"

[files]
# revision A's synthesis with the cones that the patch changes taken from the
# patched RTL's synthesis (eco/reference.py); the fresh synthesis maps the
# unchanged multipliers unlike revision A, which the metal change keeps
synth = "build/revb/synth/gain/reference.v"
def = "build/revb/gain/final.def"
gds = "build/revb/gain/final.gds"

# metal-only change on the routed revision A
[frozen]
start = "build/gain/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["M1"]
reason = "revision B changes masks from V1 up on the placement and clock tree of revision A"

# power over the sustained workload
[power]
workload = "test=workload,revision=B"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[mode]]
name = "func"
sdc = ["flow/sdc/gain.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gain.sdc"]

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

# spare boundary pins: spare_out[0] carries the floor's engage pulse
[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare boundary inputs, which only a metal-only change connects"

[[allow]]
what = "constant_output"
names = ["spare_out[1]"]
reason = "spare boundary output, tied low until a metal-only change drives it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains by placement"
