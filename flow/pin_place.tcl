# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Place one pin on an edge, on the layer that runs across that edge. The placer snaps it to
# the nearest track.
proc place_edge_pin {name edge x y} {
  if {$edge in {west east}} {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

# Lanes run west to east in symbol order from north to south over the southern lane span
set lane_span $::env(TX_DPD_LANE_SPAN)
set lane_pitch [expr {$lane_span / 32.0}]
set lane_top [expr {$core_bottom + $lane_span}]
set lane_middle [expr {$core_bottom + $lane_span / 2.0}]

# Place the symbols on the west edge, the two bits of each lane at its height
for {set lane 0} {$lane < 32} {incr lane} {
  set y [expr {$lane_top - ($lane + 0.5) * $lane_pitch}]
  place_edge_pin "sym_data\[[expr {2 * $lane + 1}]\]" west 0 [expr {$y + 0.3}]
  place_edge_pin "sym_data\[[expr {2 * $lane}]\]" west 0 [expr {$y - 0.3}]
}
place_edge_pin sym_valid west 0 $lane_middle

# Place the DAC codes on the east edge, the eight bits of each lane at its height
set code_pitch [expr {$lane_pitch / 8.0}]
for {set lane 0} {$lane < 32} {incr lane} {
  set y [expr {$lane_top - ($lane + 0.5) * $lane_pitch + 3.5 * $code_pitch}]
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    place_edge_pin "dac_code\[[expr {8 * $lane + $bit}]\]" east $die_width $y
    set y [expr {$y - $code_pitch}]
  }
}
place_edge_pin dac_valid east $die_width $lane_middle

# Find the capture block between the macro groups on the north edge
set channel $::env(TX_DPD_SRAM_CHANNEL)
set transmit_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set observation_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set error_sums_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set capture_left [expr {$core_left + 4 * $transmit_width + 2 * $channel}]
set capture_right [expr {$core_right - $observation_width - $channel - $error_sums_width}]

# Place the observation pins on the north edge over the middle of the capture block
set observation_pins {}
for {set bit 9} {$bit >= 0} {incr bit -1} {
  lappend observation_pins "obs_sample\[$bit\]"
}
lappend observation_pins obs_valid
for {set bit 4} {$bit >= 0} {incr bit -1} {
  lappend observation_pins "obs_phase\[$bit\]"
}
set x [expr {($capture_left + $capture_right) / 2.0 - 0.96 * [llength $observation_pins] / 2.0}]
foreach name $observation_pins {
  place_edge_pin $name north $x $die_height
  set x [expr {$x + 0.96}]
}

# Place the clocks and resets at the middle of the south edge, with core_clk in the middle
set middle [expr {$die_width / 2.0}]
place_edge_pin core_clk south $middle 0
place_edge_pin core_rst_n south [expr {$middle - 2.0}] 0
place_edge_pin scan_en south [expr {$middle - 4.0}] 0
place_edge_pin fabric_clk south [expr {$middle + 3.0}] 0
place_edge_pin fabric_rst_n south [expr {$middle + 5.0}] 0

# Place the core scan chains west of the middle of the south edge
set x [expr {$middle - 7.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  place_edge_pin "scan_in\[$chain\]" south $x 0
  place_edge_pin "scan_out\[$chain\]" south [expr {$x - 1.0}] 0
  set x [expr {$x - 4.0}]
}

# Place the host port east of the middle of the south edge, with the fabric chain after it
set host_pins {ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp}
foreach {bus width} {ahb_htrans 2 ahb_hsize 3 ahb_hburst 3 ahb_hprot 4 ahb_haddr 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend host_pins "$bus\[$bit\]"
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend host_pins "ahb_hwdata\[$bit\]" "ahb_hrdata\[$bit\]"
}
set x [expr {$middle + 8.0}]
foreach name $host_pins {
  place_edge_pin $name south $x 0
  set x [expr {$x + 0.48}]
}
place_edge_pin "scan_in\[15\]" south [expr {$x + 2.0}] 0
place_edge_pin "scan_out\[15\]" south [expr {$x + 3.0}] 0

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}
puts "Placed [llength [$block getBTerms]] pins by edge"
