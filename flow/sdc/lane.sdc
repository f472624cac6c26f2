# mode
set timing_mode flow
foreach name {::SIGNOFF_MODE ::env(SIGNOFF_MODE)} {
  if {[info exists $name]} {
    set timing_mode [set $name]
  }
}

# clock
set core_period [expr {$timing_mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories' Liberty is a typical view alone, so they take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# scan enable
if {$timing_mode eq "func"} {
  # held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  # held high while shifting
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# abstracts are written without the drivers, which would count the slow
# library's buffer into every arc of a faster view
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port groups
set beat          [get_ports {iss_*}]
set gain_vector   [get_ports {gain_valid gain_k[*]}]
set configuration [get_ports {cfg_* lane_index[*]}]
set samples       [get_ports {smp_valid smp_first smp_data[*]}]
set rows          [get_ports {row_valid row_antenna row_block[*] row_data[*]}]
set control_in    [get_ports {reset clear}]
set control_out   [get_ports {ready}]
set scan_in       [get_ports {scan_en scan_in[*]}]
set scan_out      [get_ports {scan_out[*]}]
set spare_in      [get_ports {spare_in[*]}]
set spare_out     [get_ports {spare_out[*]}]

# pin budget
# Every partition port is registered on both sides, so each path between levels
# runs from a flop in one level over the top's wires to a flop in the other. The
# partition keeps 40% of the period for its own part (pin to flop, or flop to
# pin, less the uncertainty), and 60% (750 ps at 800 MHz) stands for the far flop
# and the top's wires and repeaters.
set outside [expr {0.6 * $core_period}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# beat, gain vector and configuration from the top
set_input_delay {*}$core_edge -max $outside [concat $beat $gain_vector $configuration]
set_input_delay {*}$core_edge -min 0 [concat $beat $gain_vector $configuration]

# samples, south edge
# the top's 500 ps for the FFT and its short wire from the pins below fit in 60%
set_input_delay {*}$core_edge -max $outside $samples
set_input_delay {*}$core_edge -min 0 $samples

# rows to the top
set_output_delay {*}$core_edge -max $outside $rows
set_output_delay {*}$core_edge -min 0 $rows

# reset, clear and ready
set_input_delay {*}$core_edge -max $outside $control_in
set_input_delay {*}$core_edge -min 0 $control_in
set_output_delay {*}$core_edge -max $outside $control_out
set_output_delay {*}$core_edge -min 0 $control_out

# scan
set_input_delay {*}$core_edge -max $outside $scan_in
set_input_delay {*}$core_edge -min 0 $scan_in
set_output_delay {*}$core_edge -max $outside $scan_out
set_output_delay {*}$core_edge -min 0 $scan_out

# spare boundary pins
set_input_delay {*}$core_edge -max $outside $spare_in
set_input_delay {*}$core_edge -min 0 $spare_in
set_output_delay {*}$core_edge -max $outside $spare_out
set_output_delay {*}$core_edge -min 0 $spare_out
