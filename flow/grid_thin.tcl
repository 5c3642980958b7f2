# Rail stack thinning

# Return whether a box is a via or a pad of a rail stack
proc stack_shape {box stack_vias pad_layers} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set name [$via getName]
    foreach pattern $stack_vias {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  return [expr {[[$box getTechLayer] getName] in $pad_layers && [$box getWireShapeType] ne "STRIPE"}]
}

# Keep one rail stack in every TX_DPD_STACK_STRIDE along each M9 strap, staggered from strap to
# strap, so that every rail still reaches M9 every stride straps. Each stack puts a 54 nm pad off
# the M6 track grid, and a stack under every rail at every strap left the detailed router about
# half the M6 tracks across each strap. Rails under an M8 strap keep every stack, since those
# stacks also join the M8 strap to M9.
proc thin_rail_stacks {stride} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stack_vias {VIA23 VIA34 VIA45 via5_6_* via6_7_* via7_8_* via8_9_*}
  set pad_layers {M4 M5 M6 M7 M8}
  set removed_stacks 0
  set removed_boxes 0

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Find the rail stacks by their M2 to M3 via, and the rail segments that macros leave
    set stacks {}
    set straps_m8 {}
    set segments [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via ne "NULL" && [$via getName] eq "VIA23"} {
            lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
              [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps_m8 [list [$box yMin] [$box yMax]]
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          dict lappend segments [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {[llength $stacks] == 0} {
      error "thin_rail_stacks: no rail stack found on $net_name"
    }

    # Number the straps and rails that the stacks sit on
    set columns [lsort -integer -unique [lmap stack $stacks {lindex $stack 0}]]
    set rows [lsort -integer -unique [lmap stack $stacks {lindex $stack 1}]]
    set column_index [dict create]
    set row_index [dict create]
    set index 0
    foreach x $columns {
      dict set column_index $x $index
      incr index
    }
    set index 0
    foreach y $rows {
      dict set row_index $y $index
      incr index
    }

    # Sort the stacks by rail segment
    set on_segment [dict create]
    foreach stack $stacks {
      lassign $stack x y
      set found 0
      if {[dict exists $segments $y]} {
        foreach segment [dict get $segments $y] {
          lassign $segment x0 x1
          if {$x >= $x0 && $x <= $x1} {
            dict lappend on_segment "$x0,$y" $stack
            set found 1
            break
          }
        }
      }
      if {!$found} {
        error "thin_rail_stacks: the $net_name stack at ($x, $y) sits on no M2 rail"
      }
    }

    # Choose the stacks to take out. Every rail segment keeps at least one stack, the middle one
    # where the stagger would leave it none.
    set doomed [dict create]
    dict for {segment segment_stacks} $on_segment {
      set y [lindex [lindex $segment_stacks 0] 1]
      set under_m8 0
      foreach strap $straps_m8 {
        if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
          set under_m8 1
          break
        }
      }
      if {$under_m8} {
        continue
      }
      set kept {}
      set dropped {}
      foreach stack [lsort -integer -index 0 $segment_stacks] {
        lassign $stack x y
        if {([dict get $column_index $x] + [dict get $row_index $y]) % $stride == 0} {
          lappend kept $stack
        } else {
          lappend dropped $stack
        }
      }
      if {[llength $kept] == 0} {
        set middle [expr {[llength $dropped] / 2}]
        set dropped [lreplace $dropped $middle $middle]
      }
      foreach stack $dropped {
        dict set doomed "[lindex $stack 0],[lindex $stack 1]" 1
      }
    }

    # Lay the net's grid again without their vias and pads, which share the stack's centre.
    # Destroying the boxes one by one walks the wire's list each time, four minutes a net.
    foreach swire [$net getSWires] {
      set kept {}
      set dropped 0
      foreach box [$swire getWires] {
        set centre "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
        if {[dict exists $doomed $centre] && [stack_shape $box $stack_vias $pad_layers]} {
          incr dropped
        } else {
          lappend kept $box
        }
      }
      if {$dropped == 0} {
        continue
      }
      set copy [odb::dbSWire_create $net [$swire getWireType]]
      foreach box $kept {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $copy $via $x $y [$box getWireShapeType]
        } else {
          odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType] [$box getDirection]
        }
      }
      odb::dbSWire_destroy $swire
      incr removed_boxes $dropped
    }
    incr removed_stacks [dict size $doomed]
    puts "Thinned $net_name: [dict size $doomed] of [llength $stacks] rail stacks taken out\
      ([llength $columns] straps, [llength $rows] rails, stride $stride)"
  }
  puts "Took out $removed_stacks rail stacks, $removed_boxes vias and pads"
}
