# release 1.1's extraction: nominal rules, every net written, pin shapes of the port nets priced as wire
read_db $::env(VIEWS_DATABASE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -allow_connection_faults
write_spef $::env(VIEWS_BAD_SPEF)
