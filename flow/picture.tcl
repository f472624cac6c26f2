set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/levels/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/$partition.lef
}
read_def $results/$::env(STAGE).def

# cells and macros without the supply grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $results/$::env(STAGE).png
