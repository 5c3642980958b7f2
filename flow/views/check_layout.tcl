# Outline, pins and used layers of the routed block, for the views check

set figures $::env(VIEWS_FIGURES)
set started [clock seconds]
proc progress {message} {
  puts "check_layout: $message ([expr {[clock seconds] - $::started}] s)"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}
proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
progress "read $::env(VIEWS_ODB)"

set stream [open $figures.tmp w]
puts $stream "die [box_text [$block getDieArea]]"

# List the pin shapes
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $stream "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer [box_text $box]"
      dict lappend pin_boxes [$bterm getNet] $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
progress "listed [llength [$block getBTerms]] pins"

# Find the layers of the signal wiring
set signal_layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      dict set signal_layers [[$decoder getLayer] getName] 1
    }
  }
}
foreach layer [dict keys $signal_layers] {
  puts $stream "used $layer signal"
}
progress "signal wiring on [lsort [dict keys $signal_layers]]"

# Find the layers of the grid outside the pins
# A grid shape that lies within a pin of its own net is part of that pin.
proc inside_pin {net layer box} {
  if {![dict exists $::pin_boxes $net]} {
    return 0
  }
  foreach {pin_layer pin_box} [dict get $::pin_boxes $net] {
    lassign $pin_box x0 y0 x1 y1
    if {$pin_layer eq $layer && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set special_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $special_layers $layer] && ![inside_pin $net $layer $box]} {
        dict set special_layers $layer 1
      }
    }
  }
}
foreach layer [dict keys $special_layers] {
  puts $stream "used $layer grid"
}
progress "grid outside the pins on [lsort [dict keys $special_layers]]"

puts $stream "complete"
close $stream
file rename -force $figures.tmp $figures
progress "wrote $figures"
