# gain of revision D: revision A's constraints, read from the project's root,
# and the port that carries the variance floor's engage pulse to the top's
# sticky status bit, which revision B sent on spare_out[0]
source flow/sdc/gain.sdc

# engage pulse to the top, in the same budget as every other port; the top
# registers it in its EVENTS register
set floor_out [get_ports {floor_engage}]
set_output_delay {*}$core_edge -max $outside $floor_out
set_output_delay {*}$core_edge -min 0 $floor_out
