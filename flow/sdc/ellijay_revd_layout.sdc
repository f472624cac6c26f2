# top of revision D in the layout only: the sign-off's constraints, read from
# the project's root, with the sample and LLR inputs held 5 ps earlier for hold
source flow/sdc/ellijay.sdc

# flat timing counts the input budgets from a partition's register, nearest the
# mean arrival of the whole block, and read these inputs up to 9.3 ps worse than
# the top's own run over the partitions' views; the routed repair's 9 ps at the
# top then left them 0.2 ps short, so the layout keeps 5 ps more on them alone
if {$timing_mode eq "flow"} {
  set_input_delay {*}$core_edge -min -5 [concat $samples $detector_inputs]
}
