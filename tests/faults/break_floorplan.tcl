# Deliberate test bug: a broken copy of the placed database for the floorplan check
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]

# Turn the first macro to R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus LOCKED
    puts "turned [$inst getName] to R90"
    break
  }
}

# Drop the upper observation SRAM onto the lower one
set observation {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend observation [list [[$inst getBBox] yMin] $inst]
  }
}
lassign [lsort -integer -index 0 $observation] lower upper
set lower [lindex $lower 1]
set upper [lindex $upper 1]
$upper setPlacementStatus PLACED
$upper setLocation [[$upper getBBox] xMin] [[$lower getBBox] yMax]
$upper setPlacementStatus LOCKED
puts "dropped [$upper getName] onto [$lower getName]"

# Move sym_valid to the east edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm sym_valid] getBPins] 0] getBBox]
place_pin -pin_name sym_valid -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -pin_size {0.240 0.024} -force_to_die_boundary
puts "moved sym_valid to the east edge"

# Take the second flop out of chain 3
set order {}
set stream [open $::env(BREAK_CHAINS)]
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "3"} {
    lappend order [lindex $fields 2]
  }
}
close $stream
set second [$block findInst [lindex $order 1]]
set third [$block findInst [lindex $order 2]]
set net [[$second findITerm SI] getNet]
[$second findITerm SI] disconnect
[$third findITerm SI] disconnect
[$third findITerm SI] connect $net
puts "took [$second getName] out of chain 3"

# Move the test enable of the host clock gates onto their enables
set moved 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_host* [$inst getName]]} {
    set enable [[$inst findITerm ENA] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $enable
    incr moved
  }
}
puts "moved SE onto ENA on $moved host clock gates"

write_db $::env(BREAK_TARGET)
