# Scan enable tree and fanout limit

# Limit fanout for every repair from here on. Routed select nets of fanout 100 from one buffer
# came out at twice the slew that placement estimated, because the estimate leaves out the
# resistance of the long branches and their pin vias.
set_max_fanout $::env(TX_DPD_MAX_FANOUT) [current_design]

# Buffer the scan_en net, which drives every scan flop and clock gate. repair_design leaves a net
# under case analysis alone, so release scan_en for this one repair and hold it low again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
