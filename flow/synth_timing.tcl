foreach library $env(LIBERTY) {
  read_liberty $library
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_sdc $env(SDC)

# worst paths, ideal clocks and no wire load
set out $env(OUT)
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.txt

set summary [open $out/summary.txt w]
puts $summary "$env(TOP): worst setup slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps"
close $summary
