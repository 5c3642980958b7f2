# Timing repair after detailed placement

set flow_dir [file dirname [info script]]

# Estimate with the project's wire settings, which the detailed placement step replaced
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair setup and legalize. The detailed placement step does not bar the dont-use cells itself.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every placed cell reaches the grid
if {$::env(TX_DPD_PLACE_GRID_CHECK)} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
  }
}

# Join the repair buffers to the supplies
global_connect

# Hold the Vt mix after repair
source [file join $flow_dir vt_setup.tcl]
vt_setup_sequential
vt_limit_slvt 0.35
report_vt_mix place
estimate_parasitics -placement

# Report placed timing, worst over the corners and then at SS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner WC -group_path_count 5 -format end
report_checks -path_delay max -corner WC -fields {slew cap fanout} -digits 1
