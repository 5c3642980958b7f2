# Clock-pin slew repair and global route layer use

# Take out the partial SRAM stacks
source [file join [file dirname [info script]] grid_cleanup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx8_ASAP7_75t_L
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Feed each SRAM clock buffer through a new buffer beside the tree buffer that drives it, from
# that buffer's own input. The long wire to the SRAM then hangs on a net of its own, the registers
# on the tree net keep their slew, and the SRAM clock arrives no later than the registers' clock.
# Fed from the tree net itself, the SRAM clocks came one buffer late, and repair put about 600
# hold buffers on the SRAM inputs.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]] || [string match clkbuf_sram_feed_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set tree_buffer [[[$input getNet] getFirstOutput] getInst]
  set parent [[$tree_buffer findITerm A] getNet]
  $input disconnect
  $input connect $parent
  lappend feeds [list $inst $tree_buffer $parent]
  puts "SRAM clock buffer [$inst getName] fed from [$parent getName], beside [$tree_buffer getName]"
}

# Estimate again after the moves, then insert the feed buffers
estimate_parasitics -placement
set count 0
foreach feed $feeds {
  lassign $feed inst tree_buffer parent
  lassign [$tree_buffer getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins [list [$inst getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_feed_$count -net_name clknet_sram_feed_$count
  incr count
}
puts "Put $count feed buffers in front of the SRAM clock buffers"

# Give every register that the tree leaves on a branch net, one that also drives two or more of
# the tree's buffers, a buffer of its own beside it. signoff-8's tree hung
# u_input.cap_word[44] on a top branch net 40 um from its driver, whose slew the estimate read
# under 62 ps at SS and extraction at 96.6 ps at TT.
set branch_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr tree_buffers
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {$tree_buffers >= 2} {
    lappend branch_pins {*}$registers
  }
}
set branch_count 0
foreach iterm $branch_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set name [$inst getName]/[[$iterm getMTerm] getName]
  set net_name [[$iterm getNet] getName]
  insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins [list $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_branch_$branch_count -net_name clknet_branch_$branch_count
  puts "Gave $name on the branch net $net_name a buffer of its own"
  incr branch_count
}
puts "Put $branch_count buffers in front of registers on branch nets"

# Give the sinks of any tree net whose slew at a clock pin passes 62 ps at SS (about 55 ps at TT)
# buffers of their own, one for each group within 12 um, at the group's centroid. Every register
# of the net moves down one level, since buffering only the slow ones put 22 registers of one
# clock gate 30 ps behind the others. Tree buffers are left where they are, so no subtree moves.
# Two rounds catch a group that is still slow after the first.
proc tx_dpd_slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

set limit 62.0
set span [expr {12.0 * $dbu}]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set slow_pins [tx_dpd_slow_clock_pins $limit]
  puts "Round $round: [llength $slow_pins] clock pins above $limit ps at SS"
  set nets {}
  foreach pin $slow_pins {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  foreach net_name [lsort -unique $nets] {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set slew [get_property $pin slew_max_rise]
      set inst [get_cells -of_objects $pin]
      if {[string match clkbuf_* [get_full_name $inst]]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list $x $y [get_full_name $pin] $slew]
    }

    # Group the slow sinks around the slowest one left, within the span on each axis
    set groups {}
    set sinks [lsort -real -decreasing -index 3 $sinks]
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] x0 y0
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink x y
        if {abs($x - $x0) <= $span && abs($y - $y0) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups $group
      set sinks $rest
    }

    foreach group $groups {
      set slowest 0.0
      set sum_x 0.0
      set sum_y 0.0
      set loads {}
      foreach sink $group {
        lassign $sink x y name slew
        set slowest [expr {max($slowest, $slew)}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $name
      }
      set centre [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
      insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $loads -location $centre \
        -buffer_name clkbuf_slew_$count -net_name clknet_slew_$count
      puts "Gave [llength $loads] sinks of $net_name a buffer of their own"
      incr count
    }
  }
}

detailed_placement
global_connect
estimate_parasitics -placement
puts "[llength [tx_dpd_slow_clock_pins $limit]] clock pins above $limit ps at SS after repair"

# Repair at global routing with the margins that extraction of route-3 showed the estimate
# needs. Long M6 nets came out up to 42 ps slower on the worst setup paths, and the SRAM inputs'
# hold 17 to 20 ps worse, since the estimate slows the short register-tree nets more than the
# long SRAM clock feeds. The SRAM clock pins' hold uncertainty goes back to the clocks' 10 ps in
# the post hook, before the constraints are written.
set ::env(SETUP_SLACK_MARGIN) $::env(TX_DPD_GRT_SETUP_MARGIN)
set ::sram_clock_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set_clock_uncertainty -hold $::env(TX_DPD_GRT_SRAM_HOLD_UNCERTAINTY) $::sram_clock_sinks
puts "Setup margin $::env(SETUP_SLACK_MARGIN) ps, hold uncertainty\
  $::env(TX_DPD_GRT_SRAM_HOLD_UNCERTAINTY) ps at [llength $::sram_clock_sinks] SRAM clock pins"

# Registers fed from an input port through buffers alone read hold 15 to 17 ps better on the
# estimate than on the extraction: the estimate slows the short port nets and the input buffers
# more than the extracted wires do. The scan chain heads behind the scan_in ports ended at -1.9
# and +2.6 ps at FF in signoff-5 and signoff-6, and the sym_data registers at +6.8 ps in
# signoff-8, the only hold endpoints under 10 ps after the ECO's swaps. The clock pins of such
# registers behind the scan_in, sym_ and obs_ ports get the hold uncertainty
# TX_DPD_GRT_PORT_HOLD_UNCERTAINTY in place of the clocks' 10 ps for this repair, and go back to
# 10 ps in the post hook. The registers are found through every buffer and inverter on the way,
# hold buffers of the earlier stages included.
proc tx_dpd_port_registers {block pattern} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers [$inst getName]
          } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                    && [$inst getFirstOutput] ne "NULL"} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

set heads [tx_dpd_port_registers $block scan_in*]
if {[llength $heads] != [llength [get_ports scan_in*]]} {
  error "found [llength $heads] scan chain heads behind [llength [get_ports scan_in*]] scan_in ports"
}
set port_registers [lsort -unique [concat $heads [tx_dpd_port_registers $block sym_*] \
  [tx_dpd_port_registers $block obs_*]]]
set ::port_register_clocks {}
foreach register $port_registers {
  lappend ::port_register_clocks [get_pins $register/CLK]
}
set_clock_uncertainty -hold $::env(TX_DPD_GRT_PORT_HOLD_UNCERTAINTY) $::port_register_clocks
puts "Hold uncertainty $::env(TX_DPD_GRT_PORT_HOLD_UNCERTAINTY) ps at [llength $port_registers] port\
  registers, [llength $heads] of them scan chain heads: [join $heads { }]"

# Derate M2 to M4 more than the platform's 0.25 and M5 to M7 less, so that long nets rise to the
# upper layers. The first detailed route put 90% of its wire on M2 to M4, left M7 almost empty,
# and most of its violations were end-of-line and spacing on M2.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
