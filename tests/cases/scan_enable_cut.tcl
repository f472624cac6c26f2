# a copy of the lane netlist in which one chain flop has its scan
# enable tied low, so that it takes its data input while the chain shifts
source [file join [file dirname [info script]] .. .. checks levels.tcl]
lassign $argv build copy

set view [level_view $build lane]
set channel [open [dict get $view netlist]]
set text [read $channel]
close $channel

if {![regexp -indices {\n\s*SDF[HL]x\d_ASAP7_75t_[A-Z]+\s+[^s][^;]*?\.SE\(([^)]*)\)} $text - enable]} {
  puts "no scan flop in [dict get $view netlist]"
  exit 1
}
set text [string replace $text {*}$enable "1'b0"]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "lane: scan enable of one flop tied low in $copy"
