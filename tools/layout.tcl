# settings and steps of the layout stages that only this router has; the
# stages call them by name once the design is loaded

# crosstalk repair
# a level that sets crosstalk_repair to 0 gets none, since no limit of the
# specification asks for it; the router otherwise buffers nets into hardened
# blocks and nets over them against their neighbours; the database keeps
# the setting for the later stages
# slack for area and buses on upper layers
# a level that sets spend_slack to 1 has placement and setup repair give the
# slack beyond their target back for area; partition_bus_layers {MASTERS
# LAYERS} keeps the nets into those partitions on those layers, and the
# buffers that repair puts on them take the same layers
proc pnr_linked {} {
  if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
    set_signoff_parts -noise_cures 0
  }
  if {[info exists ::spend_slack] && $::spend_slack} {
    set_opt_config -spend_slack 1
  }
  if {[info exists ::partition_bus_layers]} {
    lassign $::partition_bus_layers masters layers
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp {^(clk|scan_)} [[$iterm getMTerm] getName]]} {
          dict set nets [$net getName] 1
        }
      }
    }
    set_net_routing -layers $layers {*}[dict keys $nets]
    puts "routing: [dict size $nets] nets into [join $masters {, }] on $layers"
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
