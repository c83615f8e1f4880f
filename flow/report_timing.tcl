source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/5_detail_place.odb
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail $::env(TIMING_SDC)]]
set report $::env(FLOW_BUILD)/5_timing_$mode.txt
set channel [open $report w]
puts $channel "mode $mode"
puts $channel [format "setup wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $channel [format "hold wns %.3f ns, tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 3 -format full -digits 3 >> $report
