set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source [file dirname [info script]]/levels/$level.tcl

# cells at one corner
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}

# memories have a typical view only
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# partition views
foreach partition $partitions {
  read_liberty $::env(BUILD)/$partition/${partition}_$corner.lib
}
