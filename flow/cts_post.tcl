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

# Return the latest core_clk arrival in ps at a register clock pin, over every corner
proc late_clock_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set latest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Return the registers on core_clk port paths, through buffers and inverters, and every
# core_clk register
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc core_registers {} {
  set block [ord::get_db_block]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(sym|obs|dac)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            if {[is_register $inst]} {
              lappend port_registers [$inst getName]
            } elseif {[is_repeater $inst]} {
              lappend next [[$inst getFirstOutput] getNet]
            }
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            if {[is_register $inst]} {
              lappend port_registers [$inst getName]
            } elseif {[is_repeater $inst]} {
              foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set all_registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net ne "NULL" && [$clock_net getSigType] eq "CLOCK"} {
        lappend all_registers [$inst getName]/CLK
      }
    }
  }
  list [lsort -unique $port_registers] $all_registers
}

# Report how far the port registers lie from the mean arrival of every core_clk register
proc port_register_spread {port_registers all_registers} {
  report_worst_slack -max -digits 1
  set total 0.0
  set count 0
  foreach pin $all_registers {
    set arrival [late_clock_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set late {}
  set worst 0.0
  foreach name $port_registers {
    set arrival [late_clock_arrival $name/CLK]
    if {$arrival eq ""} {
      continue
    }
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    lappend late [list $name $offset]
  }
  list $mean $worst $late
}

# Return the clock gate above a register, or NULL when the register hangs on the free tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    if {![string match clkbuf_* [$source getName]]} {
      return NULL
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

# Take one level of buffers out of a clock gate's subtree: the loads of every buffer on the
# gate's output move to the gate's output, and the buffer is removed
proc lift_gate_loads {gate} {
  set block [ord::get_db_block]
  set gate_net [[$gate findITerm GCLK] getNet]
  set removed 0
  foreach iterm [$gate_net getITerms] {
    set buffer [$iterm getInst]
    if {$buffer eq $gate || ![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    foreach load [$buffer_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $gate_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr removed
  }
  return $removed
}

# Feed a clock gate from the net above its driver in the tree, when that driver matches
proc raise_gate {gate pattern} {
  set pin [$gate findITerm CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  return 1
}

# Put one buffer in front of a clock gate's clock pin, beside the gate
proc delay_gate {gate serial} {
  set block [ord::get_db_block]
  set pin [$gate findITerm CLK]
  set feed [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clkbuf_port_delay_$serial"]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clkbuf_port_delay_${serial}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
}

# Bring the port registers behind clock gates toward the mean arrival of every core_clk
# register. The gates of the DAC registers hang at different depths of the tree, which spread
# their arrivals by about 100 ps across the lanes, partly through delay buffers that the tree
# builder put in front of some gates. A late gate skips such a delay buffer, or loses a level of
# its own subtree, or else is fed from one level higher. An early gate gets a buffer in front.
lassign [core_registers] port_registers all_registers
set block [ord::get_db_block]
set serial 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [port_register_spread $port_registers $all_registers] mean worst late
  puts [format "Port registers, round %d: %d, mean core_clk arrival %.1f ps, farthest %.1f ps from it" \
    $round [llength $port_registers] $mean $worst]
  set offsets [dict create]
  foreach entry $late {
    lassign $entry name offset
    set gate [clock_gate_of [$block findInst $name]]
    if {$gate ne "NULL"} {
      dict lappend offsets [$gate getName] $offset
    }
  }
  set changes 0
  dict for {gate_name values} $offsets {
    set gate [$block findInst $gate_name]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$offset > 20.0 && [raise_gate $gate delaybuf_*]} {
      puts [format "  %s %+.1f ps: delay buffer of the tree skipped" $gate_name $offset]
      incr changes
    } elseif {$offset > 20.0 && [lift_gate_loads $gate] > 0} {
      puts [format "  %s %+.1f ps: one level lifted" $gate_name $offset]
      incr changes
    } elseif {$offset > 20.0 && [raise_gate $gate clkbuf_*]} {
      puts [format "  %s %+.1f ps: fed from one level higher" $gate_name $offset]
      incr changes
    } elseif {$offset < -20.0} {
      delay_gate $gate [incr serial]
      puts [format "  %s %+.1f ps: one buffer in front" $gate_name $offset]
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

lassign [port_register_spread $port_registers $all_registers] mean worst late
puts [format "Port registers: mean core_clk arrival %.1f ps, farthest %.1f ps from it" $mean $worst]

# Repair slew and load on the tree's new loads, then setup and hold, and legalize
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_worst_slack -max
report_worst_slack -min
