set level $::env(LEVEL)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow typical fast}
set check_roles {setup hold recovery removal period width skew nochange}
set faults {}

proc finish {name faults summary} {
  foreach fault $faults {
    puts "fault: $fault"
  }
  if {[llength $faults]} {
    puts "FAIL handoff $name of $::level: [llength $faults] faults"
    exit 1
  }
  puts "PASS handoff $name of $::level: $summary"
  exit 0
}

# timing models of every corner on one instance of the level
if {$::env(STEP) eq "liberty"} {
  define_corners {*}$corners
  foreach corner $corners {
    if {[catch {read_liberty -corner $corner $views/$level/${level}_$corner.lib} message]} {
      finish liberty [list "${level}_$corner.lib does not read: $message"] {}
    }
  }
  read_verilog $::env(WRAPPER)
  link_design view_wrapper

  set delays 0
  set checks 0
  set unordered {}
  set equal {}
  set latest {0 0 0}
  set latest_arc {}
  foreach edge [get_timing_edges -of_objects [get_cells u_view]] {
    set role [$edge role]
    set arc_name "[get_full_name [$edge from_pin]] to [get_full_name [$edge to_pin]] ($role)"
    foreach arc [$edge timing_arcs] {
      lassign [$edge arc_delays $arc] slow_min slow typical_min typical fast_min fast
      if {$role in $check_roles} {
        incr checks
        foreach {first second} {slow typical typical fast slow fast} {
          if {[set $first] == [set $second]} {
            dict lappend equal "$first $second" $arc_name
          }
        }
        continue
      }
      incr delays
      if {!($slow > $typical && $typical > $fast)} {
        lappend unordered "$arc_name: [format {%.1f %.1f %.1f} [expr {$slow * 1e12}] [expr {$typical * 1e12}] [expr {$fast * 1e12}]] ps"
      }
      if {$slow > [lindex $latest 0]} {
        set latest_arc $arc_name
      }
      set latest [lmap value $latest corner_delay [list $slow $typical $fast] {expr {max($value, $corner_delay)}}]
    }
  }
  puts "liberty: $delays delay arcs and $checks timing checks"
  puts "liberty: latest delay arc [join [lmap corner $corners value $latest {format {%s %.1f ps} $corner [expr {$value * 1e12}]}] {, }], slow on $latest_arc"
  if {$delays == 0} {
    lappend faults "the models have no delay arc"
  }
  foreach arc [lrange $unordered 0 9] {
    lappend faults "delay not slower at slow than typical than fast: $arc"
  }
  if {[llength $unordered] > 10} {
    lappend faults "[expr {[llength $unordered] - 10}] more delay arcs out of order"
  }

  # an equal check value at two corners comes by coincidence (two of the
  # gain's 1,184); more than 1% means that a model took another corner's values
  dict for {pair names} $equal {
    puts "liberty: [llength $names] timing checks equal at [join $pair { and }], such as [lindex $names 0]"
    if {[llength $names] > 0.01 * $checks} {
      lappend faults "[llength $names] of $checks timing checks are equal at [join $pair { and }]"
    }
  }
  finish liberty $faults "$delays delay arcs ordered by corner, $checks timing checks"
}

# netlist and wires of one corner, and at the slow corner the constraints of
# every mode
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $views/$partition/${partition}_$corner.lib
}
read_verilog $views/$level/$level.v
if {[catch {link_design $level} message]} {
  finish "netlist at $corner" [list "$level.v does not link: $message"] {}
}
puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

if {[catch {read_spef $views/$level/${level}_$corner.spef} message]} {
  finish "netlist at $corner" [list "${level}_$corner.spef does not read: $message"] {}
}

# a driver without parasitics must have no load, like the unused outputs of
# half adders and spare gates
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq {} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
                                    + [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]}]
  if {$loads} {
    lappend faults "$name drives $loads loads without parasitics in ${level}_$corner.spef"
  } else {
    incr unloaded
  }
}
puts "spef: [lindex [split [string trim $report] "\n"] 0] ($unloaded of them without load)"

if {$corner eq "slow"} {
  foreach mode {func shift} {
    if {[catch {read_sdc -mode $mode $views/$level/${level}_$mode.sdc} message]} {
      lappend faults "${level}_$mode.sdc does not read: $message"
      continue
    }
    sta::set_cmd_mode $mode
    set clocks {}
    foreach clock $::env(CLOCKS) {
      set defined [get_clocks -quiet $clock]
      if {$defined eq {}} {
        lappend faults "${level}_$mode.sdc defines no clock $clock"
      } else {
        lappend clocks "$clock [format %g [get_property $defined period]]"
      }
    }
    puts "sdc $mode: [join $clocks {, }]"
  }
}
finish "netlist at $corner" $faults "[llength [get_cells *]] instances linked, parasitics read"
