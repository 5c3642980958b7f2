# Post-route ECO, last step: setup margin by threshold-voltage swaps only, chosen here
#
# The kit's LVT, RVT and SLVT flavours of a cell share one footprint and one pin layout, so a swap
# keeps every routed wire legal and needs no routing. The timing comes from the SPEF that the
# extraction session wrote of the routed ECO database. The resizer drops the detailed wires of
# each swapped cell's nets (44 nets for 15 swaps on route-3), so this session only writes the list
# of swaps, and flow/eco_vt_apply.tcl makes them in a session without timing or routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

foreach corner {WC BC} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
eco_report "before the swaps"
# The resizer reports each swap to the global router, which crashes (signal 11 in addDirtyNet)
# unless its incremental mode is open
global_route -start_incremental
# A cell of a barred master (such as the HB3xp67 buffers that placement put in the scan_en tree)
# has no allowed flavour of its own, and the resizer would take an allowed cell of another kind
# in its place, whose pins may lie elsewhere. Such cells stay as they are.
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
      break
    }
  }
}
puts "ECO holds [llength $held] cells of barred masters"
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
eco_report "after the swaps"
foreach inst $held {
  $inst setDoNotTouch 0
}

# Hold by slower flavours on the data path, where setup allows

proc slower_flavour {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set index [lsearch {SL L R} $flavour]
  if {$index == 2} {
    return ""
  }
  set slower $base[lindex {SL L R} [expr {$index + 1}]]
  if {[get_lib_cells -quiet */$slower] eq ""} {
    return ""
  }
  # The dont-use list also bars the scan flops and clock gates, which the flow places on purpose,
  # so that repair never takes them for other logic. Another flavour of the same cell keeps its
  # kind, so a slower flavour stands where the cell itself matches the pattern that bars it.
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $slower] && ![string match $pattern $name]} {
      return ""
    }
  }
  return $slower
}

# A cell that drives a clock net is part of the tree, and slowing it moves every flop behind it
proc drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup {} {
  return [sta::format_time [sta::worst_slack_cmd max] 3]
}

proc worst_hold {} {
  return [sta::format_time [sta::worst_slack_cmd min] 3]
}

proc endpoint_hold {pin} {
  set ends [find_timing_paths -path_delay min -corner BC -to $pin -group_path_count 1]
  set end [lindex $ends 0]
  if {$end eq "" || $end eq "NULL"} {
    error "ECO hold: no hold path to [get_full_name $pin]"
  }
  return [get_property $end slack]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_floor [expr {min([worst_setup], $::env(ECO_SETUP_MARGIN))}]
set hold_swaps 0
# Take the endpoints first, since a swap invalidates the path objects
set endpoints {}
foreach miss [find_timing_paths -path_delay min -corner BC -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  lappend endpoints [get_property $miss endpoint]
}
puts "ECO hold: [llength $endpoints] endpoints under $hold_margin ps at FF, setup floor $setup_floor ps"
foreach endpoint $endpoints {
  set miss [lindex [find_timing_paths -path_delay min -corner BC -to $endpoint -group_path_count 1] 0]
  if {[get_property $miss slack] >= $hold_margin} {
    continue
  }
  set start [get_property $miss startpoint]
  set candidates {}
  set clock_drivers {}
  set on_data 0
  # The pins run from the start to the endpoint, except on some paths from an input port, whose
  # pins come from the endpoint back to the port: put those in the same order
  set pins [[$miss path] pins]
  if {[lindex $pins 0] eq [get_property $miss endpoint]} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {$pin eq $start} {
      set on_data 1
    }
    if {![$pin is_driver]} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[drives_clock $inst]} {
      if {!$on_data} {
        set clock_drivers [linsert $clock_drivers 0 $inst]
      }
    } elseif {$on_data && [lsearch $candidates $inst] < 0} {
      set candidates [linsert $candidates 0 $inst]
    }
  }

  # Data cells nearest the endpoint first, then the two clock buffers nearest the launching flop.
  # A slower clock buffer launches later, which is useful skew for hold, but it also moves the
  # captures behind it, so a swap stands only if no hold slack gets worse than the worst before.
  foreach inst [concat $candidates [lrange $clock_drivers 0 1]] {
    if {[endpoint_hold $endpoint] >= $hold_margin} {
      break
    }
    while {[$inst liberty_cell] ne "NULL"} {
      set current [get_name [$inst liberty_cell]]
      set slower [slower_flavour $current]
      if {$slower eq "" || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        break
      }
      set hold_before [endpoint_hold $endpoint]
      set worst_before [worst_hold]
      replace_cell $inst $slower
      if {[worst_setup] < $setup_floor || [worst_hold] < $worst_before
          || [endpoint_hold $endpoint] <= $hold_before} {
        replace_cell $inst $current
        break
      }
      incr hold_swaps
      if {[endpoint_hold $endpoint] >= $hold_margin} {
        break
      }
    }
  }
  puts "ECO hold: [get_full_name $endpoint] at [format %.1f [endpoint_hold $endpoint]] ps"
}
puts "ECO hold: $hold_swaps swaps to slower flavours"
eco_report "after the hold swaps"

set swaps [open $::env(ECO_SWAPS) w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO swap step added $name; it may only change threshold voltages"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    # A flavour swap changes only the suffix (_L, _R, _SL) and the footprint stays
    if {[regsub {_(L|R|SL)$} $old ""] ne [regsub {_(L|R|SL)$} $new ""]} {
      error "ECO swap step resized $name from $old to $new"
    }
    puts $swaps [list $name $old $new]
    incr swapped
  }
}
close $swaps
puts "ECO chose threshold-voltage swaps of $swapped cells"
