# M8 straps and power grid check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set core [$block getCoreArea]

# Lay each M8 strap right over a rail of its own net, so that it stays clear of the other net's
# via stacks 0.27 um away and joins the stacks of its own rail at every M9 strap. pdngen cannot
# lay these: it treats the rails near any M8 strap as cut off (PDN-0178, PDN-0179).
set strap_width [expr {round(0.32 * $dbu)}]
set strap_pitch [expr {round(5.4 * $dbu)}]
set first_centre [dict create VDD [expr {round(2.97 * $dbu)}] VSS [expr {round(5.40 * $dbu)}]]
set halo [expr {round(1.0 * $dbu)}]

# Collect the macros, with their halo, as gaps in the straps
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend gaps [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Collect the via stacks of each net, to check the spacing to the other net's straps, and each
# net's M8 pads: the stacks' M8 enclosures and the fill that pdngen lays around them for area
foreach net_name {VDD VSS} {
  set via_boxes($net_name) {}
  set m8_pads($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend via_boxes($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] origin_x origin_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "M8"} {
            lappend m8_pads($net_name) [list [expr {[$via_box xMin] + $origin_x}] [expr {[$via_box yMin] + $origin_y}] \
              [expr {[$via_box xMax] + $origin_x}] [expr {[$via_box yMax] + $origin_y}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend m8_pads($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Carry a strap's end over every pad of its own net that the end cuts or comes near. A pad that
# stood out of the end by less than 40 nm left edges shorter than M8.L.1 allows, and a pad just
# beyond the end left a gap at its 40 nm edge under the 43 nm of M8.S.2. The reach covers the
# widest short-edge spacing of M8 (M8.S.4, 60 nm).
set reach [expr {round(0.06 * $dbu)}]
proc extend_segment {x0 x1 bottom top pads reach} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach pad $pads {
      lassign $pad px0 py0 px1 py1
      if {$py0 >= $top || $py1 <= $bottom} {
        continue
      }
      if {$px0 < $x0 && $px1 > $x0 - $reach} {
        set x0 $px0
        set moved 1
      }
      if {$px1 > $x1 && $px0 < $x1 + $reach} {
        set x1 $px1
        set moved 1
      }
      if {$px0 < $x1 && $px1 > $x0 && ($py0 < $bottom || $py1 > $top)} {
        error "an M8 pad of the strap's net at $pad stands out of the strap from $bottom to $top"
      }
    }
  }
  return [list $x0 $x1]
}

set spacing [expr {round(0.04 * $dbu)}]
set strap_count 0
set segment_count 0
set extended_count 0
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set centre [expr {[$core yMin] + [dict get $first_centre $net_name]}]} \
      {$centre + $strap_width / 2 < [$core yMax]} {incr centre $strap_pitch} {
    set bottom [expr {$centre - $strap_width / 2}]
    set top [expr {$bottom + $strap_width}]

    # Cut the strap around every macro it crosses
    set cuts {}
    foreach gap $gaps {
      lassign $gap gx0 gy0 gx1 gy1
      if {$gy0 < $top && $gy1 > $bottom} {
        lappend cuts [list $gx0 $gx1]
      }
    }
    set segments {}
    set start [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $start} {
        lappend segments [list $start $cx0]
      }
      set start [expr {max($start, $cx1)}]
    }
    if {$start < [$core xMax]} {
      lappend segments [list $start [$core xMax]]
    }

    # Refuse a segment that comes within spacing of the other net's vias
    foreach segment $segments {
      lassign [extend_segment {*}$segment $bottom $top $m8_pads($net_name) $reach] x0 x1
      if {$x0 != [lindex $segment 0] || $x1 != [lindex $segment 1]} {
        incr extended_count
      }
      foreach via $via_boxes($other) {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $x1 + $spacing && $vx1 > $x0 - $spacing && $vy0 < $top + $spacing && $vy1 > $bottom - $spacing} {
          error "M8 $net_name strap at y [expr {$centre / double($dbu)}] comes within [expr {$spacing / double($dbu)}] um of a $other via at $via"
        }
      }
      odb::dbSBox_create $swire $m8 $x0 $bottom $x1 $top STRIPE
      incr segment_count
    }
    incr strap_count
  }
}
puts "Laid $strap_count M8 straps in $segment_count segments, $extended_count of them carried over a pad at an end"

# Thin the rail stacks
source [file join [file dirname [info script]] grid_thin.tcl]
thin_rail_stacks $::env(TX_DPD_STACK_STRIDE)

# Lengthen each rail stack's M3 pad. The pad of VIA34 is 34 nm long and a signal may run on the
# next M3 track 19 nm away, but an edge of 36 nm or less stands as a tip, and a tip must stay
# 25 nm from a longer edge (M2-M3 S.2 of the design rule manual); the technology LEF's MINSIZE
# of 37 nm says the same to the router. A 38 nm pad is a side, 18 nm from its neighbours.
set m3 [[ord::get_db_tech] findLayer M3]
set half_length [expr {round(0.019 * $dbu)}]
set pad_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pads {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA34"} {
        lassign [$box getViaXY] x y
        foreach via_box [[$box getTechVia] getBoxes] {
          if {[$via_box getTechLayer] eq $m3} {
            lappend pads [list [expr {$x + [$via_box xMin]}] [expr {$y - $half_length}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + $half_length}]]
          }
        }
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach pad $pads {
    odb::dbSBox_create $swire $m3 {*}$pad DRCFILL
    incr pad_count
  }
}
puts "Lengthened $pad_count rail-stack M3 pads to [expr {2 * $half_length / double($dbu)}] um"

# Check that every supply pin reaches the block pins. The tie cells are not placed yet, so only
# fixed cells are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
puts "Power grid connected on VDD and VSS"
