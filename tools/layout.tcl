# settings and steps of the layout stages that only this router has; the
# stages call them by name once the design is loaded

# crosstalk repair
# a level that sets crosstalk_repair to 0 gets none, since no limit of the
# specification asks for it; the router otherwise buffers nets into hardened
# blocks and nets over them against their neighbours; the database keeps
# the setting for the later stages
proc pnr_linked {} {
  if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
    set_signoff_parts -noise_cures 0
  }
}

# repair on the routed design
# a level that sets routed_repair_margins to {setup hold} gets rounds of
# repair on extracted wires, each routed and extracted again and undone if
# it loses, aiming at those margins in ps
proc pnr_routed {} {
  if {[info exists ::routed_repair_margins]} {
    lassign $::routed_repair_margins setup hold
    repair_routed_timing -setup_margin $setup -hold_margin $hold \
      -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
  }
}
