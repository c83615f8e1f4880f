source flow/def_views.tcl
read_def $::env(ROUTE_INPUT)_spliced.def
check_placement -verbose
check_antennas -report_file $::env(ROUTE_INPUT)_antennas.rpt
write_db $::env(ROUTE_INPUT).odb
write_def $::env(ROUTE_INPUT).def
