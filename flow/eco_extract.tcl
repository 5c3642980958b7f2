# Extraction and timing of a routed database, for the post-route ECO
#
# Extraction rewrites every net's wire in the database and drops the router's patch shapes, so
# this runs in a session of its own that never writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# The kit has one set of extraction rules, so the same SPEF serves both corners
foreach corner {WC BC} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "ECO $::env(ECO_LABEL)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "ECO $::env(ECO_LABEL): [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
