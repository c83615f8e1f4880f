source constraints/func.sdc
set_false_path -to [get_ports spi_misso]
