# Abstract, netlists and parasitics of the block

set out_dir $::env(VIEWS_DIR)
set started [clock seconds]
proc progress {message} {
  puts "layout: $message ([expr {[clock seconds] - $::started}] s)"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
progress "read $::env(VIEWS_ODB)"

# Write the abstract
# Every signal layer is obstructed over the whole block, and so is M8, which carries the grid's
# straps under the M9 supply pins. M9 is left open so that the module grid can reach those pins,
# and the implant layers are left out.
set raw $out_dir/tx_dpd.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw r]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
  error "no obstructions in $raw"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set box [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set section "\n  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  append section "    LAYER $layer ;\n      RECT $box ;\n"
}
append section "  END\n"
set text [string replace $text {*}$obstructions $section]
set stream [open $out_dir/tx_dpd.lef w]
puts -nonewline $stream $text
close $stream
file delete $raw
progress "wrote $out_dir/tx_dpd.lef, obstructions on M1 to M8"

# Write the netlists
# The plain netlist leaves out the cells without signal pins (fill, decap, taps), as the flow's
# final netlist does. The one with supply pins keeps every cell, for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/tx_dpd.v
write_verilog -include_pwr_gnd $out_dir/tx_dpd_pg.v
progress "wrote $out_dir/tx_dpd.v without [llength $physical] physical-only masters, and $out_dir/tx_dpd_pg.v"

# Extract the parasitics
# The kit's extraction rules hold one process corner, so one SPEF serves SS and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $out_dir/tx_dpd.spef.tmp
file rename -force $out_dir/tx_dpd.spef.tmp $out_dir/tx_dpd.spef
progress "wrote $out_dir/tx_dpd.spef"
