# gain of revision B: revision A's constraints, read from the project's root,
# with the budget of the port that carries the variance floor's engage pulse
source flow/sdc/gain.sdc

# engage pulse to the top's sticky status bit
# The pulse leaves the S register through the zero test of S[27:18] and the
# floor's spare gates without a register, the one such partition output.
# The top's part of the path, from the gain's pin through two spare buffers
# and an AOI22 to the FLOOR flop, takes 275 ps with 434 ps of slack, so the
# gain keeps half of the period for its part here, where the rule of every
# other port gives it 40%.
set floor_out [get_ports {spare_out[0]}]
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $floor_out
