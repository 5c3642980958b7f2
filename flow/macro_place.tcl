# Macro placement along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(TX_DPD_SRAM_CHANNEL)
set gap $::env(TX_DPD_MACRO_GAP)

# Find the macros by master, in name order, so block 0 comes before block 1 and even before odd
proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set transmit [macros_of $block fakeram_256x64]
set observation [macros_of $block fakeram7_128x64]
set error_sums [macros_of $block fakeregfile_64x64]
if {[llength $transmit] != 4 || [llength $observation] != 2 || [llength $error_sums] != 1} {
  error "expected 4 fakeram_256x64, 2 fakeram7_128x64 and 1 fakeregfile_64x64, found $transmit $observation $error_sums"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x64] transmit_width transmit_height
lassign [master_size fakeram7_128x64] observation_width observation_height
lassign [master_size fakeregfile_64x64] error_sums_width error_sums_height

# Place a macro with its top at or below a height. The placer snaps macros to the 48 nm M4
# track grid, so start from the grid point below.
proc place_below {name x top height orientation} {
  set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Place the transmit pairs at the west end, each even SRAM mirrored to face its odd SRAM
# across one pin channel, with the two pairs back to back. Every two macros stay a gap apart,
# so that no pin wire of one lies on the edge of the other.
set x $core_left
foreach {even odd} $transmit {
  place_below $even $x $core_top $transmit_height MY
  set x [expr {$x + $transmit_width + $channel}]
  place_below $odd $x $core_top $transmit_height R0
  set x [expr {$x + $transmit_width + $gap}]
}

# Stack the observation SRAMs at the east end, facing the mirrored register file across a
# pin channel
set x [expr {$core_right - $observation_width}]
set top $core_top
foreach name $observation {
  place_below $name $x $top $observation_height R0
  set top [expr {[[[$block findInst $name] getBBox] yMin] / double($dbu) - $gap}]
}
set x [expr {$x - $channel - $error_sums_width}]
place_below [lindex $error_sums 0] $x $core_top $error_sums_height MY

# Keep the pin channels half free for the hold buffers of the SRAM inputs
set channel_bottom [expr {$core_top - $transmit_height}]
foreach left [list [expr {$core_left + $transmit_width}] [expr {$core_left + 3 * $transmit_width + $channel + $gap}]] {
  create_blockage -region [list $left $channel_bottom [expr {$left + $channel}] $core_top] -max_density 50
}
set left [expr {$core_right - $observation_width - $channel}]
create_blockage -region [list $left [expr {$core_top - 2 * $observation_height - $gap}] [expr {$left + $channel}] $core_top] -max_density 50

# Report the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
}
