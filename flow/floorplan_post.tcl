# Scan swap, Vt set-up and starting utilization

set flow_dir [file dirname [info script]]

# Swap the flops for scan flops
set scan_swap [file join $flow_dir scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  puts "No scan swap script yet: flops stay plain"
}

# Set up the Vt flavors
source [file join $flow_dir vt_setup.tcl]
vt_setup_sequential
report_vt_mix floorplan

# Report the outline and the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set plain_flops 0
set plain_flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    incr plain_flops
    set plain_flop_area [expr {$plain_flop_area + $area}]
  }
}
puts [format "Die %.3f by %.3f um (%.3f:1), core %.3f by %.3f um, %.1f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$die dx] / double([$die dy])}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "Cells %d, %.1f um2; macros %.1f um2; utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Count plain flops at the size of the scan flop that will replace them
if {$plain_flops > 0} {
  set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
  set scan_area [expr {[$scan_flop getWidth] * double([$scan_flop getHeight]) / $dbu / $dbu}]
  set with_scan [expr {$cell_area - $plain_flop_area + $plain_flops * $scan_area}]
  puts [format "With %d plain flops as scan flops: %.1f um2; utilization %.1f%%" \
    $plain_flops $with_scan [expr {100.0 * ($with_scan + $macro_area) / $core_area}]]
}
