set block [ord::get_db_block]

# timing
# the flow's constraints leave scan_en free, so that shift paths get hold
# repair; the functional mode holds it low, as sign-off does, and is reported
# beside them
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
proc report_slack {mode} {
  puts [format "%s mode: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  if {[llength $::corners] > 1} {
    foreach view_corner $::corners {
      puts [format "%s mode, %s corner: setup WNS %.1f, hold WNS %.1f ps" $mode $view_corner \
        [worst_slack -max -scene $view_corner] [worst_slack -min -scene $view_corner]]
    }
  }
}
report_slack flow
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
report_checks -path_delay max -group_path_count 3 -digits 1
report_slack func

# revision B puts four or five gate levels after the S register, which must
# keep 200 ps of slack for them
if {$spare_register ne {}} {
  report_checks -path_delay max -from [get_cells $spare_register] -digits 1 -format end
}

# clock arrival at every flop, memory and partition clock pin, slow corner
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      dict lappend clock_pins flops [$inst getName]/CLK
    } elseif {[$inst isBlock]} {
      set kind [expr {[lsearch $partitions $master] >= 0 ? "partitions" : "memories"}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
          dict lappend clock_pins $kind [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  set view_options [expr {[llength $corners] > 1 ? [list -scene [lindex $corners 0]] : {}}]
  set all {}
  dict for {kind pins} $clock_pins {
    set times {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival {*}$view_options -digits 3 [get_pins $pin]}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        lappend times $late
      }
    }
    if {$times eq {}} {
      continue
    }
    set times [lsort -real $times]
    lappend all {*}$times
    puts [format "clock arrival, %s (%d of %d): %.1f to %.1f ps, mean %.1f" $kind [llength $times] [llength $pins] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  set all [lsort -real $all]
  puts [format "clock arrival, all: %.1f to %.1f ps, spread %.1f" [lindex $all 0] [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
}

# area as sign-off counts it
# cells, taps and macros over the core, partitions and fill left out
set core [$block getCoreArea]
set area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch $partitions [$master getName]] >= 0 || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach partition_inst [$block getInsts] {
  if {[lsearch $partitions [[$partition_inst getMaster] getName]] >= 0} {
    set box [$partition_inst getBBox]
    set core_area [expr {$core_area - double([$box getDX]) * [$box getDY]}]
  }
}
puts [format "utilization %.1f %% (%.0f um2 of cells, taps and macros over %.0f um2)" \
  [expr {100 * $area / $core_area}] [expr {$area / 1e6}] [expr {$core_area / 1e6}]]
puts [format "cells %d, SLVT %.1f %%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
