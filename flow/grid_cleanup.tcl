# Partial SRAM via stacks

# Take out the partial SRAM stacks and their pads. Where an M9 strap covers only the end of an
# SRAM pin, pdngen lays two or three columns, whose M4 pads (96 nm tall and under 481 nm wide)
# break M4.W.3 and whose three-column M7 pads (320 nm) break M7.W.3. The full four-column stacks
# carry every pin. pdngen draws the M5 and M6 pads of a stack as wires beside its vias, so a pad
# that no via touches any more goes too. The step finds nothing the second time.
proc remove_partial_stacks {} {
  set block [ord::get_db_block]
  set vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [regexp {^VIA[4-8][5-9]_1_[1-3]_} [[$box getBlockVia] getName]]} {
          odb::dbSBox_destroy $box
          incr vias
        }
      }
    }
  }

  # Index the vias that are left by 1 um cells
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {incr x} {
            for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
              lappend cell($x,$y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
  }

  # Take out the small pads on M4 to M8 that touch no via
  set pads 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M4 M5 M6 M7 M8}} {
          continue
        }
        if {[$box getDX] >= $dbu || [$box getDY] >= $dbu} {
          continue
        }
        set touched 0
        foreach key [list "[expr {[$box xMin] / $dbu}],[expr {[$box yMin] / $dbu}]" \
            "[expr {[$box xMax] / $dbu}],[expr {[$box yMax] / $dbu}]"] {
          if {[info exists cell($key)]} {
            foreach via $cell($key) {
              lassign $via x0 y0 x1 y1
              if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
                set touched 1
                break
              }
            }
          }
        }
        if {!$touched} {
          odb::dbSBox_destroy $box
          incr pads
        }
      }
    }
  }
  puts "Took out $vias vias and $pads pads of partial SRAM stacks"
}

remove_partial_stacks
