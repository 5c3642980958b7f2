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

# Repair slew and load, then hold with a margin at both corners, then setup
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# repair_design leaves a net under case analysis alone, so the scan_en tree gets a repair of its
# own with the case released. route-3 came out of routing with HB3xp67 buffers in that tree and
# slews up to 1 ns on the scan flops' SE pins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
puts "ECO after the scan_en repair: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -setup_margin 0 -skip_pin_swap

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
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO rerouting [dict size $nets] nets"
global_route -end_incremental

# Keep the guides of the rerouted nets only. The router routes every net that has guides, so
# with guides everywhere it would route the whole block again.
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    $net clearGuides
  }
}
if {[dict size $nets] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Fill the rows again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The extraction session judges the saved database
orfs_write_db $eco_dir/5_route.odb
