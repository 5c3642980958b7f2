# Clock skew by sink group

fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "skew_groups: FAIL $reason"
  exit 1
}

set results [setting RESULTS_DIR .]
set odb_file [setting SKEW_ODB $results/6_final.odb]
set sdc_file [setting SKEW_SDC [file rootname $odb_file].sdc]
set spef_file [setting SKEW_SPEF [file rootname $odb_file].spef]
set clock_name [setting SKEW_CLOCK core_clk]
set path_count [setting SKEW_PATHS 100]
set large_skew [setting SKEW_LARGE 20]
set trace_hold [setting SKEW_HOLD 1]
lassign [setting CORNERS "WC BC"] slow fast
set corner_label [dict create $slow SS $fast FF]

# Read the database and constraints
puts "skew_groups: database $odb_file"
if {![file exists $odb_file] || [catch {read_db $odb_file} message]} {
  fail "cannot read the database $odb_file"
}
puts "skew_groups: constraints $sdc_file"
if {![file exists $sdc_file] || [catch {read_sdc $sdc_file} message]} {
  fail "cannot read the constraints $sdc_file"
}
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  fail "no clock $clock_name in $sdc_file"
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]

# Walk up the tree from a clock net to its root
# It returns the buffers and inverters passed, the nearest clock gate and every driver pin on
# the way.
array set walked {}
proc walk_up {net} {
  if {$net eq "NULL"} {
    return {0 "" {}}
  }
  if {[info exists ::walked($net)]} {
    return $::walked($net)
  }
  set driver [$net getFirstOutput]
  set result {0 "" {}}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    lassign [walk_up $input] buffers gate drivers
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
    } elseif {[string match ICG* $master]} {
      set gate [$inst getName]
    }
    lappend drivers [$inst getName]/[[$driver getMTerm] getName]
    set result [list $buffers $gate $drivers]
  }
  set ::walked($net) $result
  return $result
}

# Find the registers that take data from the observation and symbol inputs
set port_group {}
foreach {prefix group} {obs observation sym symbol} {
  set ports [get_ports -quiet "${prefix}_*" -filter "direction == input"]
  if {[llength $ports] == 0} {
    continue
  }
  foreach pin [get_fanout -from $ports -flat -endpoints_only -trace_arcs timing] {
    if {![$pin is_top_level_port]} {
      dict set port_group [[sta::sta_to_db_inst [$pin instance]] getName] $group
    }
  }
}

set group_labels {
  dac         "DAC code registers, lane output gates"
  front       "Lane front-gate registers"
  back        "Lane back-gate registers"
  input       "Symbol history, input group gates"
  coefficient "Coefficient bank, entry and tap gates"
  broadcast   "Broadcast copies, tap and table gates"
  observation "Observation input registers, free tree"
  symbol      "Symbol input registers, free tree"
  host        "Host channel core side, free tree"
  free        "Other registers on the free tree"
  sram        "SRAM clock pins"
}

proc group_of {name gate macro} {
  if {$macro} {
    return sram
  }
  foreach {pattern group} {*u_output_gate* dac *u_front_gate* front *u_back_gate* back u_input.* input
                           u_coef_bank.* coefficient u_broadcast.* broadcast} {
    if {$gate ne "" && [string match $pattern $gate]} {
      return $group
    }
  }
  if {[dict exists $::port_group $name]} {
    return [dict get $::port_group $name]
  }
  if {[string match u_host_channel.* $name]} {
    return host
  }
  return free
}

# Return the edge at which a register clock pin launches, or nothing for a clock gate
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Sort every sink of the clock into its group
puts "skew_groups: sorting the sinks of $clock_name"
set sinks {}
set tree_drivers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set macro [[$inst getMaster] isBlock]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq "" && !$macro} {
    continue
  }
  if {$clock_name ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    continue
  }
  lassign [walk_up [[sta::sta_to_db_pin $pin] getNet]] buffers gate drivers
  foreach driver $drivers {
    dict set tree_drivers $driver 1
  }
  set name [$inst getName]
  dict set sinks $name [dict create pin $pin edge [expr {$edge eq "" ? "rise" : $edge}] depth $buffers gate $gate \
    group [group_of $name $gate $macro] macro $macro]
}
set empty {}
dict for {group label} $group_labels {
  set count [llength [lsearch -all -exact [lmap {name sink} $sinks {dict get $sink group}] $group]]
  if {$count == 0} {
    lappend empty $group
  }
}
if {[dict size $sinks] == 0} {
  fail "$clock_name reaches no register"
}
if {[llength $empty] > 0} {
  fail "no sinks in the groups [join $empty {, }]"
}
puts "skew_groups: [dict size $sinks] sinks, [dict size $tree_drivers] tree drivers"

# Load the parasitics for both corners
if {![file readable $spef_file]} {
  fail "cannot read the parasitics $spef_file"
}
foreach corner [list $slow $fast] {
  puts "skew_groups: parasitics for $corner from $spef_file"
  if {[catch {read_spef -corner $corner $spef_file} message]} {
    fail "read_spef: $message"
  }
}

# Check that every driver in the tree has its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set missing [lmap driver [dict keys $tree_drivers] {
  if {![dict exists $bare $driver]} continue
  set driver
}]
if {[llength $missing] > 0} {
  fail "no parasitics on [llength $missing] clock tree drivers such as [lindex $missing 0]"
}
puts "skew_groups: [lindex [split [string trim $annotation] \n] 0]"

# Take the clock arrival at each sink, midway between early and late as the sign-off does
proc arrival {pin edge corner side} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock mark]} {
      continue
    }
    if {$path_corner ne $corner || $clock ne $::clock_name} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
    if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

puts "skew_groups: timing the clock tree"
sta::worst_slack_cmd max
dict for {name sink} $sinks {
  foreach corner [list $slow $fast] {
    set early [arrival [dict get $sink pin] [dict get $sink edge] $corner min]
    set late [arrival [dict get $sink pin] [dict get $sink edge] $corner max]
    if {$early eq "" || $late eq ""} {
      fail "no propagated arrival of $clock_name at $name in $corner"
    }
    dict set sinks $name $corner [expr {($early + $late) / 2}]
  }
}

proc summary {names corner} {
  set times [lmap name $names {dict get $::sinks $name $corner}]
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc spread {names corner} {
  lassign [summary $names $corner] low mean high
  expr {$high - $low}
}

# Print the arrival of each group
set registers [lmap {name sink} $sinks {if {[dict get $sink macro]} continue; set name}]
set members {}
dict for {name sink} $sinks {
  dict lappend members [dict get $sink group] $name
}
puts ""
puts "Clock arrival of $clock_name by sink group (ps)"
puts [format "%-40s %6s %7s %7s %7s %7s %7s %7s %6s" group count "SS min" mean max "FF min" mean max depth]
dict for {group label} $group_labels {
  set names [dict get $members $group]
  set depths [lsort -integer -unique [lmap name $names {dict get $sinks $name depth}]]
  puts [format "%-40s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6s" $label [llength $names] \
    {*}[summary $names $slow] {*}[summary $names $fast] [lindex $depths 0]-[lindex $depths end]]
}

# Print the arrival by tree depth
set by_depth {}
foreach name $registers {
  dict lappend by_depth [dict get $sinks $name depth] $name
}
puts ""
puts "Registers by buffers from the root (ps)"
puts [format "%-6s %6s %7s %7s %7s %7s %7s %7s  %s" depth count "SS min" mean max "FF min" mean max "largest groups"]
foreach depth [lsort -integer [dict keys $by_depth]] {
  set names [dict get $by_depth $depth]
  set counts {}
  foreach name $names {
    dict incr counts [dict get $sinks $name group]
  }
  set largest [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 5]
  puts [format "%-6s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $depth [llength $names] \
    {*}[summary $names $slow] {*}[summary $names $fast] $largest]
}

# Print the skew and what sets it
puts ""
puts "Skew of $clock_name over [llength $registers] registers, SRAM clock pins left out as in the sign-off"
foreach corner [list $slow $fast] {
  set ranked [lsort -real -index 1 [lmap name $registers {list $name [dict get $sinks $name $corner]}]]
  lassign [lindex $ranked 0] first first_time
  lassign [lindex $ranked end] last last_time
  puts [format "  %s: skew %.1f ps, earliest %.1f at %s (%s), latest %.1f at %s (%s)" [dict get $corner_label $corner] \
    [expr {$last_time - $first_time}] $first_time [string map {\\ {}} $first] [dict get $sinks $first group] \
    $last_time [string map {\\ {}} $last] [dict get $sinks $last group]]
  puts [format "  %s: with the SRAM clock pins %.1f ps" [dict get $corner_label $corner] [spread [dict keys $sinks] $corner]]
}
puts "Skew with one group left out (ps)"
dict for {group label} $group_labels {
  if {$group eq "sram"} {
    continue
  }
  set rest [lmap name $registers {if {[dict get $sinks $name group] eq $group} continue; set name}]
  puts [format "  without %-12s SS %6.1f  FF %6.1f" $group [spread $rest $slow] [spread $rest $fast]]
}

# Rank the clock gates by the mean arrival of their registers
set by_gate {}
foreach name $registers {
  set gate [dict get $sinks $name gate]
  if {$gate ne ""} {
    dict lappend by_gate $gate $name
  }
}
set gates [lsort -real -index 1 [lmap {gate names} $by_gate {
  lassign [summary $names $slow] low mean high
  list $gate $mean [llength $names] [spread $names $slow]
}]]
set free [lmap name $registers {if {[dict get $sinks $name gate] ne ""} continue; set name}]
puts [format "Clock gates: %d, mean arrival at SS from %.1f to %.1f ps; free tree registers %.1f to %.1f ps" \
  [llength $gates] [lindex $gates 0 1] [lindex $gates end 1] {*}[lreplace [summary $free $slow] 1 1]]
foreach entry [concat [lrange $gates 0 4] [lrange $gates end-4 end]] {
  lassign $entry gate mean count width
  puts [format "  %-46s %4d registers, SS mean %.1f, spread %.1f ps" [string map {\\ {}} $gate] $count $mean $width]
}

# Show the timer's own view, with clock gate and macro pins
puts ""
report_clock_skew -setup -corner $slow -digits 1
report_clock_skew -hold -corner $fast -digits 1

# Measure the skew between launch and capture on the worst paths
proc register_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  expr {[dict exists $::sinks $name] ? $name : ""}
}

proc path_skew {side corner} {
  set ends [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count $::path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 $::path_count-1]
  set skews {}
  set pairs {}
  set ports 0
  foreach end $ends {
    set launch [register_of [get_property $end startpoint]]
    set capture [register_of [$end pin]]
    if {$launch eq "" || $capture eq ""} {
      incr ports
      continue
    }
    set skew [expr {[dict get $::sinks $capture $corner] - [dict get $::sinks $launch $corner]}]
    lappend skews [expr {$side eq "max" ? -$skew : $skew}]
    dict incr pairs "[dict get $::sinks $launch group] to [dict get $::sinks $capture group]"
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "Worst %d %s paths at %s, slack %.1f to %.1f ps, %d from or to ports" [llength $ends] $check \
    [dict get $::corner_label $corner] [expr {[[lindex $ends 0] slack] * 1e12}] [expr {[[lindex $ends end] slack] * 1e12}] $ports]
  if {[llength $skews] == 0} {
    return
  }
  set against [llength [lmap skew $skews {if {$skew <= $::large_skew} continue; set skew}]]
  puts [format "  skew against %s: worst %.1f, mean %.1f, best %.1f ps; %d paths with more than %s ps against" $check \
    [tcl::mathfunc::max {*}$skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::min {*}$skews] \
    $against $::large_skew]
  foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 11] {
    puts [format "  %4d %s" $count $pair]
  }
}

puts ""
puts "skew_groups: finding the worst paths"
path_skew max $slow
path_skew min $fast

# Sort the hold buffers by the launch and capture of their paths
set hold_buffers [lmap inst [$block getInsts] {if {![string match hold* [$inst getName]]} continue; set inst}]
puts ""
puts "Hold buffers: [llength $hold_buffers]"
if {$trace_hold && [llength $hold_buffers] > 0} {
  puts "skew_groups: tracing the hold buffers"
  set kinds {}
  set pairs {}
  set large {}
  set searched 0
  foreach buffer $hold_buffers {
    set head $buffer
    while 1 {
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set head [$driver getInst]
    }
    set tail $buffer
    set end NULL
    while {$end eq "NULL"} {
      set next NULL
      foreach load [[[$tail findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $tail} {
          if {[string match hold* [[$load getInst] getName]]} {
            set next [$load getInst]
          } else {
            set end $load
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set tail $next
    }
    set launch ""
    set capture ""
    if {$driver ne "NULL" && [dict exists $sinks [[$driver getInst] getName]] && $end ne "NULL" &&
        [dict exists $sinks [[$end getInst] getName]]} {
      set launch [[$driver getInst] getName]
      set capture [[$end getInst] getName]
      set kind [expr {[[[$end getInst] getMaster] isBlock] ? "SRAM input" : "[[$end getMTerm] getName] pin"}]
    } else {
      # Search once for each chain whose ends are not registers on both sides
      set head_name [$head getName]
      if {![info exists traced($head_name)]} {
        set found [sta::find_timing_paths -path_delay min -corner $fast -through [get_pins $head_name/A] \
          -group_path_count 1 -endpoint_path_count 1]
        set traced($head_name) {"" "" port}
        if {[llength $found] > 0} {
          set path_end [lindex $found 0]
          set end_pin [$path_end pin]
          set end_kind port
          if {![$end_pin is_top_level_port]} {
            set end_inst [sta::sta_to_db_inst [$end_pin instance]]
            set end_kind [expr {[[$end_inst getMaster] isBlock] ? "SRAM input" : "[get_property $end_pin lib_pin_name] pin"}]
          }
          set traced($head_name) [list [register_of [get_property $path_end startpoint]] [register_of $end_pin] $end_kind]
        }
        incr searched
      }
      lassign $traced($head_name) launch capture kind
    }
    dict incr kinds $kind
    set launch_group [expr {$launch eq "" ? "port" : [dict get $sinks $launch group]}]
    set capture_group [expr {[dict exists $sinks $capture] ? [dict get $sinks $capture group] : "port"}]
    set pair "$launch_group to $capture_group"
    dict incr pairs $pair
    if {$launch ne "" && [dict exists $sinks $capture] &&
        [dict get $sinks $capture $fast] - [dict get $sinks $launch $fast] > $large_skew} {
      dict incr large $pair
    }
  }
  puts "  by endpoint: $kinds ($searched paths searched)"
  set total 0
  dict for {pair count} $large {
    incr total $count
  }
  puts "  $total on launch and capture pairs with more than $large_skew ps of skew against hold at FF"
  foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 39] {
    puts [format "  %5d %s, %d of them with large skew" $count $pair [expr {[dict exists $large $pair] ? [dict get $large $pair] : 0}]]
  }
}
puts "skew_groups: done"
