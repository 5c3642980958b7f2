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
