# Post-route timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Time the routed wires at both corners from the SPEF of the extraction session. Extraction in
# this session would rewrite the wires without the router's patches, and the router would then
# read every one of them as a violation.
foreach corner {WC BC} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "ECO before repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"

# Record every cell and its master, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ECO_REPAIR = hold (the release path, make eco) adds hold buffers only, at most ECO_HOLD_BUFFERS of
# them, where the extracted wires leave hold under the margin, and keeps setup at or above its
# slack before the repair or ECO_SETUP_FLOOR, whichever is lower. Any other value (make eco-route,
# make reroute) repairs slew and load, then hold at both corners, then setup.
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$repair_mode eq "hold"} {
  set cells_before [llength [$block getInsts]]
  set setup_before [sta::format_time [sta::worst_slack_cmd max] 3]
  set setup_floor [expr {min($setup_before, $::env(ECO_SETUP_FLOOR))}]
  set misses [find_timing_paths -path_delay min -corner BC -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set hold_before [sta::format_time [sta::worst_slack_cmd min] 3]
  puts "ECO hold: [llength $misses] endpoints under $hold_margin ps at FF, worst\
    $hold_before ps; setup $setup_before ps, floor $setup_floor ps"
  # The flavour swaps that follow need no routing. On signoff-6 they took 18 of the 20 endpoints
  # under 10 ps to 10.7 ps or more, and the worst from -1.9 to +2.1 ps. Buffers therefore go in
  # only when the worst hold lies below ECO_HOLD_BUFFER_BELOW, since each pass of the incremental
  # route reads the whole die (12 minutes a pass on signoff-6).
  if {$hold_before >= $::env(ECO_HOLD_BUFFER_BELOW)} {
    puts "ECO hold: no hold buffers, since the worst hold of $hold_before ps is at or above\
      $::env(ECO_HOLD_BUFFER_BELOW) ps; the flavour swaps take the rest"
  } elseif {[llength $misses] > 0} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor -skip_pin_swap
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts "ECO hold: $added hold buffers, worst hold [sta::format_time [sta::worst_slack_cmd min] 3] ps,\
    setup [sta::format_time [sta::worst_slack_cmd max] 3] ps (new nets without wires)"
  if {$added > $::env(ECO_HOLD_BUFFERS)} {
    error "ECO hold: $added hold buffers, more than the $::env(ECO_HOLD_BUFFERS) that an\
      incremental route is meant to take; repair hold before routing instead"
  }
} else {
  repair_design -slew_margin 10 -cap_margin 10

  # repair_design leaves a net under case analysis alone, so the scan_en tree gets a repair of
  # its own with the case released. route-3 came out of routing with HB3xp67 buffers in that tree
  # and slews up to 1 ns on the scan flops' SE pins.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  puts "ECO after the scan_en repair: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}

# Legalize the new and resized cells around the others
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "ECO changed [llength $changed] cells"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# With ECO_WIRES = all, every signal net loses its wires and keeps its guides, and the flow's own
# detailed route, fill and copy steps route the whole block again in a variant of its own. The
# incremental route of eco-2 and eco-3 kept the other nets' wires and never converged around the
# new cells (runs/eco_3.rst).
if {[info exists ::env(ECO_WIRES)] && $::env(ECO_WIRES) eq "all"} {
  global_connect
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO destroyed the wires of $destroyed nets; guides kept"
  global_route -end_incremental
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 \
        && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "ECO: $unguided signal nets of two or more pins have no guide"
  write_db $eco_dir/5_1_grt.odb
  exit
}

# Route again every net on a new or resized cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set eco_nets [dict size $nets]

# Route again the signal nets beside them too. A new or resized cell sits where other nets' wires
# and pin vias already lie on M1 to M3, and the router keeps every net that still has wires, so
# eco-2 read 3,334 spacing and short markers there after its first pass. A net counts as a
# neighbour when one of its global-route guides on M1 to M3 overlaps a changed cell. Clock nets
# keep their wires, so the tree's routed delays stay as they were.
set pin_layers {}
foreach name {M1 M2 M3} {
  lappend pin_layers [[[ord::get_db_tech] findLayer $name] getId]
}
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Bin the changed cells' boxes by gcell-sized tiles so each guide looks at a few boxes only
set tile 2280
set bins [dict create]
foreach b $boxes {
  lassign $b x0 y0 x1 y1
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      dict lappend bins "$i,$j" $b
    }
  }
}
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  foreach guide [$net getGuides] {
    if {[lsearch -exact $pin_layers [[$guide getLayer] getId]] < 0} {
      continue
    }
    set g [$guide getBox]
    set gx0 [$g xMin]; set gy0 [$g yMin]; set gx1 [$g xMax]; set gy1 [$g yMax]
    for {set i [expr {$gx0 / $tile}]} {$i <= $gx1 / $tile && !$hit} {incr i} {
      for {set j [expr {$gy0 / $tile}]} {$j <= $gy1 / $tile && !$hit} {incr j} {
        if {![dict exists $bins "$i,$j"]} {
          continue
        }
        foreach b [dict get $bins "$i,$j"] {
          lassign $b x0 y0 x1 y1
          if {$gx0 < $x1 && $x0 < $gx1 && $gy0 < $y1 && $y0 < $gy1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    dict set nets [$net getName] $net
    incr neighbours
  }
}

foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO rerouting [dict size $nets] nets: $eco_nets on changed cells and $neighbours beside them"
global_route -end_incremental

# Every net keeps its guides. With other nets routed, the router's first three passes route only
# the nets without wires, and the later passes repair markers where they are.
# The router can stop with DRT-1231 (a pin without an access point) on a net that kept its wires,
# as signoff-6's ECO did on g_lane[9].u_lane.negative[0]/SI in its third pass. The nets of the
# named pins' cells, clock nets aside, then lose their wires as well, and the route runs once more.
proc tx_dpd_eco_route {} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_DRT_END_ITER)
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error "ECO detailed route failed: $message"
  }
  return [lmap {line pin} $pins {set pin}]
}
# Clock nets keep their wires here, and the tree's nets their non-default rule (double spacing).
# Read back from the database, those wires' pin vias on M1 and M2 are judged by that rule against
# the rails: on signoff-9's route, 1,300 of the 1,378 markers after two passes were clock nets
# against VDD or VSS, and no pass cleared them (runs/eco_6.rst). The rule guides new wires only,
# and no clock net is routed here, so it comes off every net before the route.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "ECO: $ndr_nets clock nets lose their non-default rule before the route"
if {[dict size $nets] > 0} {
  set stuck [tx_dpd_eco_route]
  if {[llength $stuck] > 0} {
    set again 0
    foreach pin $stuck {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no cell for the pin $pin that DRT-1231 named"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" \
            && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr again
        }
      }
    }
    puts "ECO: DRT-1231 at [join $stuck {, }]; their cells' $again routed nets lose their wires,\
      and the route runs again"
    if {[llength [tx_dpd_eco_route]] > 0} {
      error "ECO: DRT-1231 again after the second route"
    }
  }
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  puts "ECO detailed route left $markers markers"
  if {$repair_mode eq "hold" && $markers > 0} {
    error "ECO hold: the incremental route left $markers markers"
  }
}

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The extraction session judges the saved database
orfs_write_db $eco_dir/5_route.odb
