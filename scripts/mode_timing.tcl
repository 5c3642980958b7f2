# Placed timing of one mode at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the mode's own constraints
puts "mode_timing: reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report the worst paths at SS
report_worst_slack -max
report_tns
report_checks -path_delay max -corner WC -group_path_count 3 -format end
report_checks -path_delay max -corner WC -digits 1
