# mode
set timing_mode flow
foreach name {::SIGNOFF_MODE ::env(SIGNOFF_MODE)} {
  if {[info exists $name]} {
    set timing_mode [set $name]
  }
}

# clocks
set core_period [expr {$timing_mode eq "shift" ? 10000.0 : 1250.0}]
set register_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the regfile Liberty is a typical view alone, so it takes 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
set samples          [get_ports {smp_valid smp_first smp_data[*]}]
set detector_inputs  [get_ports {llr_valid llr_first llr_data[*] row_ready}]
set detector_outputs [get_ports {llr_ready row_valid row_block[*] row_antenna[*] row_data[*]}]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# scan chains 0 to 30 shift on clk, chain 31 on reg_clk
set core_scan_names {scan_en}
set core_scan_out_names {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_names "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_inputs     [get_ports $core_scan_names]
set core_scan_outputs    [get_ports $core_scan_out_names]
set register_scan_input  [get_ports {scan_in[31]}]
set register_scan_output [get_ports {scan_out[31]}]

# budgets in ps, measured from the mean clock arrival at the port registers
if {$timing_mode eq "shift"} {
  set sample_budget   [expr {0.4 * $core_period}]
  set detector_budget [expr {0.4 * $core_period}]
  set output_budget   [expr {0.4 * $core_period}]
} else {
  set sample_budget   500
  set detector_budget 625
  set output_budget   550
}
set register_budget  [expr {0.4 * $register_period}]
set scan_in_budget   [expr {0.4 * $core_period}]
set scan_out_budget  [expr {max(0.4 * $core_period, $output_budget)}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# samples, south edge
set_input_delay {*}$core_edge -max $sample_budget $samples
set_input_delay {*}$core_edge -min 0 $samples

# detector, north edge
set_input_delay {*}$core_edge -max $detector_budget $detector_inputs
set_input_delay {*}$core_edge -min 0 $detector_inputs
set_output_delay {*}$core_edge -max $output_budget $detector_outputs
set_output_delay {*}$core_edge -min 0 $detector_outputs

# register port, west edge
set_input_delay {*}$register_edge -max $register_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $register_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# scan, west edge
set_input_delay {*}$core_edge -max $scan_in_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_out_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$register_edge -max $register_budget $register_scan_input
set_input_delay {*}$register_edge -min 0 $register_scan_input
set_output_delay {*}$register_edge -max $register_budget $register_scan_output
set_output_delay {*}$register_edge -min 0 $register_scan_output

# asynchronous resets
# rst_n and reg_rst_n are asserted and released at any time and enter through
# two-stage synchronizers, so their delay is bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on the reset pins, for the same reason
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# reg_clk is asynchronous to clk, and the request reaches the clk side through a
# two-stage synchronizer with address, direction and data held stable behind it,
# so these paths are bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check on the request crossing, for the same reason
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the acknowledge returns through a two-stage synchronizer with the read data
# held stable behind it, so these paths are bounded to one core period too
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check on the acknowledge crossing, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
