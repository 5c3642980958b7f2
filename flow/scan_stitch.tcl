# Scan chain stitching

set block [ord::get_db_block]
set core_chains 15
set fabric_chain 15

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength [signal_inputs $inst]] == 1}]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set gate_clock [$driver findITerm CLK]
    set inputs [signal_inputs $driver]
    if {[string match ICG* [[$driver getMaster] getName]] && $gate_clock != "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Step past the port buffer, so that new loads share it
proc buffered_net {net} {
  while {1} {
    set sinks [net_sinks $net]
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![is_buffer $inst] || [output_net $inst] == "NULL"} {
      return $net
    }
    set net [output_net $inst]
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "scan_stitch: port $name is missing or has no net"
  }
  return [$bterm getNet]
}

# Drive an output port from a net, taking off the tie and any buffers of its own
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set sink $bterm
  set tie_net [$bterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set loads [expr {[llength [net_sinks $tie_net]] + [llength [$tie_net getBTerms]]}]
    if {[is_buffer $driver] && $loads == 1} {
      set sink [lindex [signal_inputs $driver] 0]
      set tie_net [$sink getNet]
      continue
    }
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_stitch: $name is driven by [$driver getName], not by a tie cell"
    }
    break
  }

  $sink disconnect
  $sink connect $net

  # Remove the tie once nothing else reads it
  if {$driver != "NULL" && [llength [net_sinks $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units by a serpentine sweep over columns, bottom to top and back
proc sweep {units} {
  set xs {}
  set ys {}
  set flop_count 0
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
    incr flop_count [llength [lindex $unit 2]]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_min + 1) * ($y_max - $y_min + 1)}]

  # A column about sqrt(2A/N) wide keeps each stitch near the mean flop spacing
  set column [expr {max(1, int(sqrt(2.0 * $area / $flop_count)))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set index [expr {($x - $x_min) / $column}]
    set height [expr {$index % 2 == 0 ? $y - $y_min : $y_max - $y}]
    lappend keyed [list $index $height $x $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Collect the scan flops by clock port
set flops_by_clock [dict create core_clk {} fabric_clk {}]
set flop_names [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] != "NULL"} {
      error "scan_stitch: [$inst getName]/$pin is already connected"
    }
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not core_clk or fabric_clk"
  }
  dict lappend flops_by_clock $clock $inst
  dict set flop_names [$inst getName] $inst
}
foreach clock {core_clk fabric_clk} {
  puts "scan_stitch: [llength [dict get $flops_by_clock $clock]] scan flops on $clock"
}

# Pair each synchronizer's first stage with its second stage
set second_stage [dict create]
set partner [dict create]
dict for {name inst} $flop_names {
  if {[regexp {^(.*)\.meta(\$.*)?$} $name -> prefix]} {
    set found {}
    dict for {other other_inst} $flop_names {
      if {$other != $name && [string first "$prefix." $other] == 0
          && ![string match *.* [string range $other [string length "$prefix."] end]]} {
        lappend found $other_inst
      }
    }
    if {[llength $found] != 1} {
      error "scan_stitch: synchronizer $prefix has [llength $found] flops besides $name"
    }
    dict set partner $name [lindex $found 0]
    dict set second_stage [[lindex $found 0] getName] 1
  }
}
puts "scan_stitch: [dict size $partner] synchronizer first stages kept ahead of their second stage"

# Build the sweep units, a synchronizer pair counting as one
set chains [dict create]
foreach clock {core_clk fabric_clk} {
  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    set name [$inst getName]
    if {[dict exists $second_stage $name]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner $name]} {
      lappend members [dict get $partner $name]
    }
    lappend units [concat [center $inst] [list $members]]
  }
  if {[llength $units] == 0} {
    error "scan_stitch: no scan flops on $clock"
  }
  set ordered [sweep $units]

  # Cut the core sweep into chains of equal length
  if {$clock == "fabric_clk"} {
    set flops {}
    foreach unit $ordered {
      lappend flops {*}[lindex $unit 2]
    }
    dict set chains $fabric_chain $flops
    continue
  }
  set total [llength [dict get $flops_by_clock $clock]]
  set chain 0
  set flops {}
  set taken 0
  foreach unit $ordered {
    lappend flops {*}[lindex $unit 2]
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(double($total) * ($chain + 1) / $core_chains) && $chain < $core_chains - 1} {
      dict set chains $chain $flops
      set flops {}
      incr chain
    }
  }
  dict set chains $chain $flops
  if {$chain != $core_chains - 1} {
    error "scan_stitch: only [expr {$chain + 1}] core chains could be formed from $total flops"
  }
}

# Find the scan enable and the scan inputs behind their port buffers
set enable_net [buffered_net [port_net $block scan_en]]

# Stitch the chains
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $chain_file w]
puts $stream "# chain position instance clock"
set total_length 0
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set flops [dict get $chains $chain]
  set net [buffered_net [port_net $block "scan_in\[$chain\]"]]
  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  set previous {}
  set length 0
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable_net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $net
    }
    if {$previous != {}} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $stream "$chain $position [$inst getName] $clock"
    set previous $inst
    incr position
  }
  drive_port $block "scan_out\[$chain\]" $net
  set microns [expr {double($length) / [$block getDbUnitsPerMicron]}]
  set total_length [expr {$total_length + $microns}]
  puts [format "scan_stitch: chain %2d on %-10s %5d flops, %8.1f um between flops" $chain $clock [llength $flops] $microns]
}
close $stream
puts [format "scan_stitch: 16 chains stitched, %.1f um between flops in all, order in %s" $total_length $chain_file]
