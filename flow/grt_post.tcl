# Scan enable tree at global routing

# Return the SRAM clock pins and the port registers to the clocks' hold uncertainty
unset_clock_uncertainty -hold $::sram_clock_sinks
unset_clock_uncertainty -hold $::port_register_clocks

# Repair slew and load on the scan_en tree on the global routes. Every repair of the flow leaves
# a net under case analysis alone, so scan_en is released for this repair and held low after.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
puts "Before the scan_en repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations with scan_en released"
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_enable.rpt
global_connect

# Report the repaired tree and the timing that the detailed route starts from
estimate_parasitics -global_routing
puts "After the scan_en repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations with scan_en released"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
