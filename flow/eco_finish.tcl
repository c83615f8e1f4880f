source flow/def_views.tcl
read_def $::env(ROUTE_INPUT)_spliced.def

# A DEF keeps the supply connections of the cells but not the rules that made them, so the fillers placed
# ahead of routing are joined again by the grid's rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

check_placement -verbose
check_antennas -report_file $::env(ROUTE_INPUT)_antennas.rpt
write_db $::env(ROUTE_INPUT).odb
write_def $::env(ROUTE_INPUT).def
