# name prefixes of the cells that the layout adds, each followed by a number;
# a numbered name with any other prefix stops the breakdown, so that a new
# kind of repair is not counted as logic
set repair_prefixes {rebuffer load_slew max_length split wire max_cap fanout clone}
set generated_prefixes [concat $repair_prefixes {hold input output remap clkbuf clkbuf_leaf_ clkload}]

# classes
# the name decides before the master, because repair and port buffers can
# take delay cells (HB) as well
proc classify {inst} {
  global partitions repair_prefixes generated_prefixes
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [[$inst getMaster] isFiller]} {
    return filler
  }
  if {[string match TAPCELL* $master] || [[$inst getMaster] isEndCap]} {
    return tap
  }
  if {[$inst isBlock]} {
    return [expr {$master in $partitions ? "partition" : "memory"}]
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    return tie
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(clkbuf_|clkload|clock_memory_)} $name]} {
    return clock_buffer
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    return [expr {[string match SDF* $master] ? "scan_flop" : "flop"}]
  }
  if {[string match scan_en_buffer_* $name]} {
    return scan_enable
  }
  if {[regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]+$} $name - prefix] && ![regexp {^_[0-9]+_$} $name]} {
    if {$prefix in {input output}} {
      return port_buffer
    }
    if {$prefix eq "hold"} {
      return hold
    }
    if {$prefix in $repair_prefixes} {
      return repair_buffer
    }
    if {$prefix eq "remap"} {
      return remapped_logic
    }
    if {$prefix ni $generated_prefixes} {
      return unknown:$name
    }
  }
  if {[string match HB* $master]} {
    return hold
  }
  return logic
}
