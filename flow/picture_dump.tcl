# Instance boxes for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_BOXES) w]

# Write the die, then one box per placed instance with its unit
set die [$block getDieArea]
puts $stream "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^g_lane\\?\[(\d+)} $name -> lane]} {
    set unit "group[expr {$lane / 8}]"
  } elseif {[regexp {^u_(input|coef_bank|broadcast|capture|pass|core_regs|host|host_channel)[.]} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $stream "$unit $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
puts "picture_dump: wrote $::env(PICTURE_BOXES)"
exit
