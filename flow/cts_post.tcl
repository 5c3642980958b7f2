# SRAM clock pins and timing repair after the tree

set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest buffer of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net]
      break
    }
  }
}
# Give each SRAM clock pin a buffer of its own beside it, fed from the net above the nearest
# leaf buffer. A bare pin on a leaf 30 to 50 um away saw more than 90 ps of slew at SS.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 2]
    }
  }
  if {$best eq ""} {
    error "no register-tree buffer found for $name/$pin_name"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer_name "clkbuf_sram_$count"
  incr count
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "SRAM clock %s/%s on its own buffer from %s, whose leaf %s is %.1f um away" \
    $name $pin_name [$feed getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Read the SDC again with the tree built, so that the port delays count from the mean clock
# arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TX_DPD_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Repair slew and load on the tree's new loads, then setup and hold, and legalize
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_worst_slack -max
report_worst_slack -min
