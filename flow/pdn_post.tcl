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

# Collect the via stacks of each net, to check the spacing to the other net's straps
foreach net_name {VDD VSS} {
  set via_boxes($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend via_boxes($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set spacing [expr {round(0.04 * $dbu)}]
set strap_count 0
set segment_count 0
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
      lassign $segment x0 x1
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
puts "Laid $strap_count M8 straps in $segment_count segments"

# Thin the rail stacks
source [file join [file dirname [info script]] grid_thin.tcl]
thin_rail_stacks $::env(TX_DPD_STACK_STRIDE)

# Check that every supply pin reaches the block pins. The tie cells are not placed yet, so only
# fixed cells are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
puts "Power grid connected on VDD and VSS"
