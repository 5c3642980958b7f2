# Placed design check

source $::env(SCRIPTS_DIR)/load.tcl
set odb_name [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $odb_name.odb $odb_name.sdc
set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  puts [format "check %-22s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Look for unconstrained endpoints and missing clocks
puts "check_place: timing set-up"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set setup_lines [lsearch -all -inline -not [split [string trim $setup_text] "\n"] {}]
foreach line $setup_lines {
  puts "  $line"
}
verdict timing_setup [expr {[llength $setup_lines] == 0}] \
  "[llength $setup_lines] lines from check_setup[expr {[llength $setup_lines] ? ": [lindex $setup_lines 0]" : ""}]"

# Check legal placement, macros included
puts "check_place: placement legality"
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict legal_placement $placement_ok [expr {$placement_ok ? "check_placement is clean" : $message}]

# Hold every macro inside the core
set core [$block getCoreArea]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macros_in_core [expr {[llength $outside] == 0}] "[llength $outside] macros unplaced or outside the core $outside"

# Check that every supply pin is on its supply net
puts "check_place: supply connections"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their nets [lrange $loose 0 4]"

# Check that each supply net is one connected grid
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  verdict grid_$net_name $grid_ok [expr {$grid_ok ? "check_power_grid is clean" : $message}]
}

puts "Placed design check: $failures checks failed"
if {$failures > 0} {
  exit 1
}
