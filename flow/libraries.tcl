set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/levels/$level.tcl
if {[info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) eq "D"} {
  source [file dirname [info script]]/levels/revd/$level.tcl
}
# a trial's settings, for runs outside the committed flow
if {[info exists ::env(LAYOUT_TRIAL)]} {
  source $::env(LAYOUT_TRIAL)
}

# corners
# one by default, the slow one or that of CORNER; a stage that repairs setup
# and hold together sets corners to {slow fast} before it sources this file
if {![info exists corners]} {
  set corners slow
  if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
  }
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach view_corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set tag [dict get {slow SS typical TT fast FF} $view_corner]

  # cells
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }

  # memories have a typical view only, which every corner reads
  foreach memory {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty {*}$options $platform/lib/NLDM/$memory.lib
  }

  # partition views
  foreach partition $partitions {
    read_liberty {*}$options $::env(BUILD)/$partition/${partition}_$view_corner.lib
  }
}
