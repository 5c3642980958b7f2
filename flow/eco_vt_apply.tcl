# Post-route ECO, last step: make the threshold-voltage swaps that flow/eco_vt.tcl chose
#
# This session reads the database alone, with no timing and no router, so that a swap changes
# the master and nothing else. It checks that every routed net keeps its wire.

read_db $::env(RESULTS_DIR)/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set routed [routed_nets $block]
set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO swap: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  set from [$inst getMaster]
  if {[$master getWidth] != [$from getWidth] || [$master getHeight] != [$from getHeight]} {
    error "ECO swap: $new and $old differ in size"
  }
  if {![$inst swapMaster $master]} {
    error "ECO swap: $name could not take $new"
  }
  incr count
}
close $swaps
set still [routed_nets $block]
if {$still != $routed} {
  error "ECO swap left [expr {$routed - $still}] nets without their routed wires"
}
puts "ECO swapped the threshold voltage of $count cells; all $routed routed nets keep their wires"
write_db $::env(RESULTS_DIR)/5_route.odb
