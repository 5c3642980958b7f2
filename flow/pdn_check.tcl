# Power grid check

# Check that every supply pin reaches the block pins. The tie cells are not placed yet, so only
# fixed cells are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
puts "Power grid connected on VDD and VSS"
