# Floorplan and scan check

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : ""}]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$results/scan_chains.txt"}]
set failures 0

# Run one check and print its verdict; a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    set passed 0
    set detail "could not run: $result"
  } else {
    lassign $result passed detail
  }
  puts [format "check %-16s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not set"
  }
  return $::env($name)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Trace a net back through buffers, inverters and clock gates to an input port
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inputs [signal_inputs $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a scan path forward through buffers and inverters to scan inputs and output ports
proc scan_sinks {net} {
  set found {}
  set ports {}
  set inversions 0
  set front [list [list $net 0]]
  set depth 0
  while {[llength $front] > 0 && $depth < 64} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      if {$net == "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
          set inversions $parity
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "SI"} {
          lappend found $inst
          set inversions $parity
        } elseif {[regexp {^(BUF|HB|INV)} $master_name] && [llength [signal_inputs $inst]] == 1} {
          set flip [string match INV* $master_name]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [list [$output getNet] [expr {$parity ^ $flip}]]
            }
          }
        }
      }
    }
    set front $next
    incr depth
  }
  return [list $found $ports $inversions]
}

# Read the placed database
if {![file exists $odb_file]} {
  puts "check database         FAIL  $odb_file does not exist"
  exit 1
}
puts "Checking $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check the outline
check outline {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  set detail [format "die %.3f by %.3f um, %.3f:1, west and east edges %.3f um" $width $height $ratio $height]
  list [expr {abs($ratio - 1.5) <= 0.005 && $width > $height}] $detail
}

# Check the utilization
# Placement repair has added a few points by now, and taps, the tree and timing repair add 7 to
# 10 more by routing. 44 to 54% keeps the final figure under the 65% at which ASAP7 runs lost
# timing in legalisation, and an emptier core wastes area that eight lanes pay for.
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), band 44 to 54%%" \
    $percent $cell_area $macro_area $core_area]
  list [expr {$percent >= 44.0 && $percent <= 54.0}] $detail
}

# Check macro orientation
check macro_orient {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  set detail "[llength $macros] macros, [llength $wrong] not R0 or MY [lrange $wrong 0 4]"
  list [expr {[llength $macros] > 0 && [llength $wrong] == 0}] $detail
}

# Check that macros lie inside the core and apart
check macro_place {
  set problems {}
  set core_box [corners $core]
  foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend problems "[$inst getName] leaves the core at [box_text [$inst getBBox]]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] < [$second getName] && [overlaps [corners [$first getBBox]] [corners [$second getBBox]]]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  list [expr {[llength $problems] == 0}] "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 3]"
}

# Check the gap between every two macros
check macro_gap {
  set gap [expr {int(round([setting TX_DPD_MACRO_GAP] * [$block getDbUnitsPerMicron]))}]
  set narrow {}
  set closest ""
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      lassign [corners [$first getBBox]] ax0 ay0 ax1 ay1
      lassign [corners [$second getBBox]] bx0 by0 bx1 by1
      set apart [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
      if {$closest eq "" || $apart < $closest} {
        set closest $apart
      }
      if {$apart < $gap} {
        lappend narrow "[$first getName] and [$second getName] [format %.3f [microns $apart]] um"
      }
    }
  }
  set detail [format "closest pair %.3f um apart, at least %.3f, %d pairs closer %s" \
    [microns $closest] [microns $gap] [llength $narrow] [lrange $narrow 0 2]]
  list [expr {$closest ne "" && [llength $narrow] == 0}] $detail
}

# Check the keep-out around each macro: no row, or a halo or hard blockage, and no cell in it
check macro_keepout {
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  set dbu [$block getDbUnitsPerMicron]
  set keep_x [expr {int(round($halo_x * $dbu))}]
  set keep_y [expr {int(round($halo_y * $dbu))}]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend blocked [corners [$blockage getBBox]]
    }
  }
  set problems {}
  set rings 0
  lassign [corners $core] cx0 cy0 cx1 cy1
  foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    set covers $blocked
    if {$halo != "NULL"} {
      lappend covers [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    set ring [list [expr {max($cx0, $x0 - $keep_x)}] [expr {max($cy0, $y0 - $keep_y)}] \
      [expr {min($cx1, $x1 + $keep_x)}] [expr {min($cy1, $y1 + $keep_y)}]]
    set rows {}
    foreach row [$block getRows] {
      if {[overlaps [corners [$row getBBox]] $ring]} {
        lappend rows [corners [$row getBBox]]
      }
    }

    # Sample the band on each side at a quarter micron
    set step [expr {$dbu / 4}]
    set open 0
    set sides [list \
      west [list [lindex $ring 0] $y0 $x0 $y1] east [list $x1 $y0 [lindex $ring 2] $y1] \
      south [list $x0 [lindex $ring 1] $x1 $y0] north [list $x0 $y1 $x1 [lindex $ring 3]]]
    foreach {side band} $sides {
      lassign $band bx0 by0 bx1 by1
      if {$bx1 <= $bx0 || $by1 <= $by0} {
        continue
      }
      for {set x [expr {$bx0 + 1}]} {$x < $bx1} {incr x $step} {
        for {set y [expr {$by0 + 1}]} {$y < $by1} {incr y $step} {
          set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
          set in_row 0
          foreach row $rows {
            if {[overlaps $row $point]} {
              set in_row 1
              break
            }
          }
          if {!$in_row} {
            continue
          }
          set covered 0
          foreach cover $covers {
            if {[overlaps $cover $point]} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            incr open
          }
        }
      }
    }
    if {$open > 0} {
      lappend problems "[$inst getName] has rows within $halo_x by $halo_y um ($open samples)"
    }

    # Count the cells inside the band
    set inside {}
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      if {[overlaps [corners [$other getBBox]] $ring]} {
        lappend inside [$other getName]
      }
    }
    if {[llength $inside] > 0} {
      lappend problems "[$inst getName] has [llength $inside] cells within its keep-out, such as [lindex $inside 0]"
    }
    incr rings
  }
  set detail [format "%d macros, keep-out %s by %s um, %d problems %s" $rings $halo_x $halo_y [llength $problems] [lrange $problems 0 3]]
  list [expr {$rings > 0 && [llength $problems] == 0}] $detail
}

# Check the pin sides
check pin_sides {
  set rules {
    sym_* west  dac_* east  obs_* north  ahb_* south  scan_* south
    core_clk south  fabric_clk south  core_rst_n south  fabric_rst_n south
  }
  lassign [corners $die] dx0 dy0 dx1 dy1
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set gaps [dict create west [expr {[$box xMin] - $dx0}] east [expr {$dx1 - [$box xMax]}] \
      south [expr {[$box yMin] - $dy0}] north [expr {$dy1 - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {[dict get $gaps $edge] != 0} {
      set edge "inside"
    }
    if {$want eq "" || $edge ne $want} {
      lappend wrong "$name on $edge, wanted [expr {$want eq {} ? {no rule} : $want}]"
    }
    incr count
  }
  list [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] on a wrong edge [lrange $wrong 0 4]"
}

# Check the routing layers in the flow settings and the database
check routing_layers {
  set lowest [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
  set highest [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set top [[$tech findLayer M7] getRoutingLevel]
  set stored_low [$block getMinRoutingLayer]
  set stored_high [$block getMaxRoutingLayer]
  set detail "flow M$lowest to M$highest, database M$stored_low to M$stored_high, wanted within M1 to M7 and up to M7"
  list [expr {$lowest >= 1 && $highest == $top && $stored_low >= 1 && $stored_high == $top}] $detail
}

# Check that the supply pins are on M9
check power_pins {
  set layers [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend nets [$bterm getName]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set detail "supply pins of [lsort -unique $nets] on [dict keys $layers]"
  list [expr {[llength $nets] >= 2 && [dict keys $layers] eq {M9}}] $detail
}

# Collect the flops with their clock ports
set flops [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set flops [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] $master_name"
  }
}

# Check that every flop is a scan flop with its enable on scan_en
check scan_flops {
  set clocks [dict create]
  set enables 0
  dict for {name clock} $flops {
    dict incr clocks $clock
    if {[source_port [[[$block findInst $name] findITerm SE] getNet]] == "scan_en"} {
      incr enables
    }
  }
  set detail "[dict size $flops] scan flops ([dict get [dict merge {core_clk 0 fabric_clk 0} $clocks] core_clk] core_clk,\
    [dict get [dict merge {core_clk 0 fabric_clk 0} $clocks] fabric_clk] fabric_clk), $enables with SE on scan_en,\
    [llength $plain] other flops [lrange $plain 0 2]"
  set other_clocks [dict keys [dict remove $clocks core_clk fabric_clk]]
  list [expr {[dict size $flops] > 0 && [llength $plain] == 0 && $enables == [dict size $flops] && [llength $other_clocks] == 0}] $detail
}

# Check that both domains have clock gates with their test enable on scan_en
check clock_gates {
  set gates [dict create core_clk 0 fabric_clk 0]
  set enables [dict create core_clk 0 fabric_clk 0]
  set others {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    set enable [source_port [[$inst findITerm SE] getNet]]
    if {$clock ni {core_clk fabric_clk}} {
      lappend others "[$inst getName] on '$clock'"
      continue
    }
    dict incr gates $clock
    if {$enable eq "scan_en"} {
      dict incr enables $clock
    } else {
      lappend others "[$inst getName] SE on '$enable'"
    }
  }
  set detail "[dict get $gates core_clk] core_clk gates ([dict get $enables core_clk] SE on scan_en),\
    [dict get $gates fabric_clk] fabric_clk gates ([dict get $enables fabric_clk] SE on scan_en),\
    [llength $others] others [lrange $others 0 2]"
  list [expr {[dict get $enables core_clk] > 0 && [dict get $enables fabric_clk] > 0 && [llength $others] == 0}] $detail
}

# Trace the chains from scan_in to scan_out
set traced [dict create]
check scan_trace {
  set problems {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set inversions 0
    while {1} {
      lassign [scan_sinks $net] found ports parity
      set inversions [expr {$inversions + $parity}]
      if {[llength $found] == 1 && [llength $ports] == 0} {
        set inst [lindex $found 0]
        if {[lsearch -exact $order [$inst getName]] >= 0} {
          lappend problems "chain $chain loops at [$inst getName]"
          break
        }
        lappend order [$inst getName]
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $found] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
        break
      }
      lappend problems "chain $chain after [llength $order] flops reaches [llength $found] scan inputs and ports [join $ports]"
      break
    }
    dict set traced $chain $order
    if {$inversions > 0} {
      puts "  chain $chain has $inversions inverters besides its flops"
    }
  }
  list [expr {[llength $problems] == 0}] "16 chains traced, [llength $problems] broken [lrange $problems 0 3]"
}

# Check chain membership, domains, lengths and ends
check scan_chains {
  set problems {}
  set seen [dict create]
  set lengths {}
  dict for {chain order} $traced {
    set want [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
    foreach name $order {
      dict incr seen $name
      if {[dict exists $flops $name] && [dict get $flops $name] ne $want} {
        lappend problems "$name on chain $chain is on [dict get $flops $name]"
      }
    }
    if {$chain < 15} {
      lappend lengths [llength $order]
    }
    if {[regexp {\.meta(\$.*)?$} [lindex $order end]]} {
      lappend problems "chain $chain ends on synchronizer stage [lindex $order end]"
    }
  }
  set missing 0
  dict for {name clock} $flops {
    if {![dict exists $seen $name]} {
      incr missing
      if {$missing <= 3} {
        lappend problems "$name is on no chain"
      }
    } elseif {[dict get $seen $name] > 1} {
      lappend problems "$name is on [dict get $seen $name] chains"
    }
  }
  # Synchronizer pairs stay together, so the core chains may differ by two
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  if {$spread < 0 || $spread > 2} {
    lappend problems "core chain lengths spread by $spread"
  }
  set detail "core lengths [lsort -integer -unique $lengths], fabric [llength [dict get $traced 15]],\
    $missing flops on no chain, [llength $problems] problems [lrange $problems 0 3]"
  list [expr {[llength $problems] == 0 && [dict size $traced] == 16}] $detail
}

# Check the chain file against the traced chains
check scan_file {
  set stream [open $chain_file]
  set listed [dict create]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position name
    dict lappend listed $chain $name
  }
  close $stream
  set differ {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set want [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    if {$want ne [dict get $traced $chain]} {
      lappend differ $chain
    }
  }
  list [expr {[llength $differ] == 0}] "$chain_file, chains that differ from the layout: [expr {$differ eq {} ? {none} : $differ}]"
}

if {$failures > 0} {
  puts "Floorplan check: $failures checks failed"
  exit 1
}
puts "Floorplan check: all checks passed"
