# Scan enable tree

# Buffer the scan_en net, which drives every scan flop and clock gate. repair_design leaves a net
# under case analysis alone, so release scan_en for this one repair and hold it low again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
