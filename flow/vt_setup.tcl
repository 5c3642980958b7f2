# Vt set-up

# Move a cell to the flavor of the same function and size, if the kit has it
proc swap_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R|SL)$} $name "_$flavor" target] || $target eq $name} {
    return 0
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Count the logic cells of each flavor, taps and fill aside
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc report_vt_mix {stage} {
  set counts [vt_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "Vt mix at %s: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" $stage \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}] $total]
}

# Put every flop, latch and clock gate on LVT
proc vt_setup_sequential {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
      incr moved [swap_flavor $inst L]
    }
  }
  puts "Moved $moved sequential cells and clock gates to LVT"
}

# Hold SLVT to its share of the cells. The SLVT cells with the most setup slack go to LVT
# first, since they need the speed least.
proc vt_limit_slvt {share} {
  set counts [vt_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set excess [expr {[dict get $counts SL] - int(floor($share * $total))}]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_SL [[$inst getMaster] getName]]} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $inst]
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$moved >= $excess} {
      break
    }
    incr moved [swap_flavor [lindex $entry 1] L]
  }
  puts "Moved $moved SLVT cells with the most slack to LVT"
}
