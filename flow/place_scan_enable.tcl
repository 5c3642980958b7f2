# Scan enable tree and fanout limit

# The resize step bars the platform's dont-use cells only after this hook, and without the bar the
# fanout repair of scan_en took HB3xp67, whose slew on the routed tree reached 1 ns.
set_dont_use $::env(DONT_USE_CELLS)

# Limit fanout for every repair from here on. Routed select nets of fanout 100 from one buffer
# came out at twice the slew that placement estimated, because the estimate leaves out the
# resistance of the long branches and their pin vias.
set_max_fanout $::env(TX_DPD_MAX_FANOUT) [current_design]

# Buffer the scan_en net, which drives every scan flop and clock gate. repair_design leaves a net
# under case analysis alone, so release scan_en for this one repair and hold it low again after.
# No later repair sees the tree, so it gets the slew margin of the routed nets here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
