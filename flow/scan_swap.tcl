# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Refuse flops that have no scan twin
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  foreach entry [lrange $refused 0 19] {
    puts "scan_swap: no scan twin for $entry"
  }
  error "scan_swap: [llength $refused] flops cannot be swapped to SDFH"
}
puts "scan_swap: [llength $flops] DFFHQN flops to swap"

# Swap each flop, keeping its name and its D, CLK and QN nets
set counts [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master == "NULL"} {
    error "scan_swap: master $scan_name is not loaded"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name 0 $module]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  dict incr counts $scan_name
}

# Report the swap
dict for {scan_name count} $counts {
  puts [format "scan_swap: %6d %s" $count $scan_name]
}
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left DFFHQN flops left after the swap"
}
puts "scan_swap: swapped [llength $flops] flops to SDFH, SI and SE left for stitching"
