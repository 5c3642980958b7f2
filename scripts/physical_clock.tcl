# Clock arrival, skew and slew at one corner and mode

# Print each line as it comes, for the report driver
fconfigure stdout -buffering line
set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [expr {[info exists ::env(PHYSICAL_ODB)] ? $::env(PHYSICAL_ODB)
  : "$root/build/flow/results/asap7/tx_dpd/base/6_final.odb"}]
set spef_file [expr {[info exists ::env(PHYSICAL_SPEF)] ? $::env(PHYSICAL_SPEF) : ""}]
set corner [expr {[info exists ::env(PHYSICAL_CORNER)] ? $::env(PHYSICAL_CORNER) : "TT"}]
set mode [expr {[info exists ::env(PHYSICAL_MODE)] ? $::env(PHYSICAL_MODE) : "func"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set constraints_dir [file normalize [expr {[info exists ::env(PHYSICAL_CONSTRAINTS)] ? $::env(PHYSICAL_CONSTRAINTS) : "$root/constraints"}]]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set clocks {core_clk fabric_clk}
set failures 0

set expected {}
foreach clock $clocks {
  lappend expected "clock_skew $corner $mode $clock"
}
if {$corner eq "TT"} {
  lappend expected "clock_slew $corner $mode"
}
set judge_control [expr {$corner in {SS FF}}]
if {$judge_control} {
  lappend expected "valid_bank $corner $mode"
}

proc verdict {name passed detail} {
  puts [format "check %-30s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Fail every check of the session when the design cannot be loaded
proc abandon {reason} {
  foreach name $::expected {
    verdict $name 0 "could not run: $reason"
  }
  puts "physical_clock $::corner $::mode: $::failures checks failed"
  exit 1
}

# Return the clock edge (rise or fall) at which a register clock pin launches
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Return {clock picoseconds} for the earliest or latest clock arrival of one edge at a pin
proc clock_arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$kind ne "prop"} {
      error "$clock reaches [sta::get_full_name [$vertex pin]] as an ideal clock"
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {[dict exists $found $clock]} {
      set time [expr {$side eq "min" ? min($time, [dict get $found $clock]) : max($time, [dict get $found $clock])}]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# Return the clock gate above a clock net whose SE pin is held at 1, if any
proc held_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name==SE"]
      if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
        return [get_full_name $cell]
      }
      return ""
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -of_objects $inputs]
  }
  return ""
}

if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  abandon "corner $corner and mode $mode, wanted SS, TT or FF and func or shift"
}
set scope "$corner $mode"
puts "physical_clock $scope: database $odb_file"

# Read the database
if {![file exists $odb_file]} {
  abandon "$odb_file does not exist"
}
if {[catch {read_db $odb_file} message]} {
  abandon $message
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}

# List the kit libraries of the corner
set kit_files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} $kit_files {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
}

# Add the macro views
# The SRAM generator ships one typical view per macro, so the same file serves every corner and
# the constraints give the macros twice the kit derate instead.
foreach name [lsort [dict keys $macro_masters]] {
  lappend libraries $library_dir/$name.lib
}

# Read the libraries
puts "physical_clock $scope: [llength $libraries] libraries, macro views typical only ([lsort [dict keys $macro_masters]])"
foreach library $libraries {
  if {![file exists $library]} {
    abandon "$library does not exist"
  }
  if {[catch {read_liberty $library} message]} {
    abandon "$library: $message"
  }
}
set_cmd_units -time ps -capacitance fF

# Check that every logic cell has a timing view
set missing {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[sta::find_liberty_cell $master_name] eq "NULL"} {
    lappend missing $master_name
  }
}
if {[llength $missing] > 0} {
  abandon "no timing view for [llength $missing] cells such as [lrange $missing 0 4]"
}

# Load the parasitics
if {$spef_file ne ""} {
  puts "physical_clock $scope: parasitics from $spef_file"
  if {![file exists $spef_file] || [catch {read_spef $spef_file} message]} {
    abandon "cannot read the parasitics file $spef_file"
  }
} else {
  puts "physical_clock $scope: parasitics estimated from placement"
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  }
  if {[catch {source $root/flow/set_rc.tcl; estimate_parasitics -placement} message]} {
    abandon "parasitic estimate: $message"
  }
}

# Read the mode's constraints with the tree built
# The port budgets in the constraints refer to the mean clock arrival, which the constraints
# measure only once ::clock_tree_built is set.
set ::clock_tree_built 1
cd $root

# Record every timing exception as the constraints apply it
set exceptions {}
proc record_exception {command operation} {
  lappend ::exceptions $command
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis} {
  trace add execution ::sta::$command enter record_exception
}

set sdc_file $constraints_dir/tx_dpd_$mode.sdc
if {[catch {read_sdc $sdc_file} message]} {
  abandon "$sdc_file: $message"
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Measure the clock arrival at every register and macro clock pin
# Early and late arrivals are averaged as the constraints' mean is, so the derates do not widen
# the spread.
set arrivals {}
set macro_arrivals {}
set unclocked {}
set unread {}
if {[catch {
  foreach pin [all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set is_macro [dict exists $macro_masters [[[$pin instance] cell] name]]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
      if {!$is_macro} {
        lappend unread $name
        continue
      }
      set edge rise
    }
    set early [clock_arrivals $vertex $edge min]
    set late [clock_arrivals $vertex $edge max]
    if {[dict size $late] == 0} {
      set other_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      dict set unclocked $name [list $pin [dict keys [clock_arrivals $vertex $other_edge max]]]
      continue
    }
    dict for {clock time} $late {
      if {![dict exists $early $clock]} {
        lappend unread $name
        continue
      }
      set figures [list [expr {([dict get $early $clock] + $time) / 2}] [dict get $early $clock] $time]
      if {$is_macro} {
        dict set macro_arrivals $clock $name $figures
      } else {
        dict set arrivals $clock $name $figures
      }
    }
  }
} message]} {
  abandon "clock arrival: $message"
}

# Sort the registers without an active clock edge by cause
# A clock gate whose SE pin is held at 1 passes only the falling clock in OpenSTA, so in shift
# mode every register behind a gate loses its launching edge and its paths go untimed.
set held_nets {}
set behind_held_gates {}
dict for {name entry} $unclocked {
  set pin [lindex $entry 0]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {![dict exists $held_nets $net_name]} {
    dict set held_nets $net_name [held_gate $net]
  }
  if {[dict get $held_nets $net_name] ne ""} {
    dict set behind_held_gates $name 1
  }
}
puts [format "physical_clock %s: %d register clock pins without an active clock edge, %d of them behind clock gates held open by a constant SE" \
  $scope [dict size $unclocked] [dict size $behind_held_gates]]
if {[llength $unread] > 0} {
  abandon "no launching edge or no early arrival at [llength $unread] register clock pins, such as [lindex $unread 0]"
}

# Find the registers on port paths
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::get_full_name [$pin instance]] [sta::get_full_name $pin]
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [sta::get_full_name $pin] 1
}
set port_registers {}
if {[catch {
  foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs timing] {
    if {[dict exists $data_pins [sta::get_full_name $pin]]} {
      dict set port_registers [dict get $clock_pins [sta::get_full_name [$pin instance]]] input
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs timing] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [sta::get_full_name $pin]
    set owner [sta::get_full_name [$pin instance]]
    if {![dict exists $clock_pins $owner] || [dict get $clock_pins $owner] ne $name} {
      continue
    }
    if {[dict exists $port_registers $name]} {
      dict set port_registers $name "input and output"
    } else {
      dict set port_registers $name output
    }
  }
} message]} {
  abandon "port paths: $message"
}

# Check each clock's spread and its port-path registers against the mean
foreach clock $clocks {
  set name "clock_skew $scope $clock"
  if {![dict exists $arrivals $clock]} {
    verdict $name 0 "could not run: no register is reached by $clock"
    continue
  }
  set pins [dict get $arrivals $clock]
  set times [lmap figures [dict values $pins] {lindex $figures 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lowest [tcl::mathfunc::min {*}$times]
  set highest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}[lmap figures [dict values $pins] {lindex $figures 1}]]
  set latest [tcl::mathfunc::max {*}[lmap figures [dict values $pins] {lindex $figures 2}]]
  puts [format "  %s %s: %d registers, arrival from the port (insertion) min %.1f mean %.1f max %.1f ps, skew %.1f ps, early min %.1f, late max %.1f ps" \
    $clock $scope [llength $times] $lowest $mean $highest [expr {$highest - $lowest}] $earliest $latest]
  if {![catch {mean_clock_arrival $clock} reference]} {
    puts [format "  %s %s: the constraints' own mean arrival is %.1f ps" $clock $scope $reference]
  }
  if {[dict exists $macro_arrivals $clock]} {
    set macro_times [lmap figures [dict values [dict get $macro_arrivals $clock]] {lindex $figures 0}]
    puts [format "  %s %s: %d macro clock pins, arrival %.1f to %.1f ps" $clock $scope [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }

  # Rank the port-path registers by their distance from the mean
  set ranked {}
  set untimed 0
  set lost {}
  dict for {pin side} $port_registers {
    if {[dict exists $pins $pin]} {
      set offset [expr {[lindex [dict get $pins $pin] 0] - $mean}]
      lappend ranked [list [expr {abs($offset)}] $offset $pin $side]
    } elseif {[dict exists $unclocked $pin]} {
      set reaching [lindex [dict get $unclocked $pin] 1]
      if {[llength $reaching] > 0 && $clock ni $reaching} {
        continue
      }
      if {[dict exists $behind_held_gates $pin]} {
        incr untimed
      } else {
        lappend lost $pin
      }
    }
  }
  if {[llength $ranked] == 0} {
    verdict $name 0 "could not run: no $clock register on a port path has a clock arrival"
    continue
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set late_ones {}
  foreach entry $ranked {
    lassign $entry distance offset pin side
    if {$distance > 50.0} {
      lappend late_ones [format "%s %+.1f ps (%s)" $pin $offset $side]
    }
  }
  lassign [lindex $ranked 0] distance offset pin side
  puts [format "  %s %s: %d registers on port paths, farthest %s at %+.1f ps from the mean (%s)" \
    $clock $scope [llength $ranked] $pin $offset $side]
  if {$untimed > 0} {
    puts "  $clock $scope: $untimed more port-path registers sit behind gates held open by a constant SE, have no launching edge in this mode and are not judged"
  }
  foreach line [lrange $late_ones 0 9] {
    puts "    beyond 50 ps: $line"
  }
  foreach pin [lrange $lost 0 9] {
    puts "    no clock: $pin"
  }
  set detail [format "skew %.1f ps, mean arrival %.1f ps, %d of %d port-path registers beyond 50 ps, farthest %+.1f ps" \
    [expr {$highest - $lowest}] $mean [llength $late_ones] [llength $ranked] $offset]
  if {$untimed > 0} {
    append detail ", $untimed untimed behind held gates"
  }
  if {[llength $lost] > 0} {
    append detail ", [llength $lost] without a clock"
  }
  verdict $name [expr {[llength $late_ones] == 0 && [llength $lost] == 0}] $detail
}

# Check the clock slew at the typical corner
if {$corner eq "TT"} {
  set worst 0.0
  set worst_pin ""
  set unread {}
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend unread [sta::get_full_name $pin]
      continue
    }
    lappend slews [list $slew [sta::get_full_name $pin]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  set above {}
  foreach entry [lsort -real -index 0 -decreasing $slews] {
    if {[lindex $entry 0] <= 60.0} {
      break
    }
    lappend above $entry
  }
  foreach entry [lrange $above 0 9] {
    puts [format "    above 60 ps: %.1f ps at %s" {*}$entry]
  }
  if {$worst_pin eq "" || [llength $unread] > 0} {
    verdict "clock_slew $scope" 0 "could not run: [llength $unread] clock pins without a slew, such as [lindex $unread 0]"
  } else {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $worst_pin] -filter "direction==output"] 0]
    set driver_text [expr {$driver eq "" ? "no driver" : "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"}]
    verdict "clock_slew $scope" [expr {$worst <= 60.0}] [format "largest %.1f ps at %s, driven by %s, %d clock pins above the 60 ps limit" \
      $worst [get_full_name $worst_pin] $driver_text [llength $above]]
  }
}

# Return how a path end is checked: single for one cycle, or what keeps it from that
proc path_kind {end side} {
  if {[$end is_unconstrained]} {
    return "untimed"
  }
  if {[$end is_path_delay]} {
    return "max or min delay"
  }
  if {![$end is_check] && ![$end is_output_delay]} {
    return "no check"
  }
  set period [[$end target_clk] period]
  if {$side eq "max"} {
    set capture [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
    set expected $period
  } else {
    set capture [expr {[$end data_required_time] - [$end target_clk_delay] - [$end margin]}]
    set expected 0.0
  }
  if {abs($capture - $expected) > $period / 4} {
    return [format "captured at %.0f ps, a multicycle" [expr {$capture * 1e12}]]
  }
  return single
}

# Return whether a pin's register sits behind a clock gate held open by a constant SE
proc behind_held_gate {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name==CLK"]
  if {$clock_pin eq ""} {
    set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name==clk"]
  }
  if {$clock_pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return 0
  }
  set net_name [get_full_name $net]
  if {![dict exists $::held_nets $net_name]} {
    dict set ::held_nets $net_name [held_gate $net]
  }
  return [expr {[dict get $::held_nets $net_name] ne ""}]
}

# Check the paths of the word-valid and bank-select registers
# In this RTL the swap pulse loads the banks and toggles bank_sel, and reload carries the swap to
# the broadcast copies, so both count as bank select. Synthesis names the capture copy of the
# word valid after the port that it drives (cap_valid).
if {$judge_control} {
  set name "valid_bank $scope"
  if {[catch {

    # Find the registers by their RTL names
    set groups {
      {word valid}  u_input.g_group.valid_q  {^u_input\.g_group\[[0-3]\]\.valid_q\$}    4
      {word valid}  u_input.output_valid_q   {^u_input\.output_valid_q\$}               1
      {word valid}  u_input.capture_valid_q  {^u_input\.(capture_valid_q|cap_valid)\$}  1
      {bank select} u_coef_bank.bank_sel     {^u_coef_bank\.bank_sel\$}                 1
      {bank select} u_core_regs.swap         {^u_core_regs\.swap\$}                     1
      {bank select} u_broadcast.reload       {^u_broadcast\.reload\$}                   1
    }
    set found {}
    foreach cell [all_registers -cells] {
      set cell_name [string map {\\ {}} [get_full_name $cell]]
      foreach {role label pattern count} $groups {
        if {[regexp $pattern $cell_name]} {
          dict lappend found $label [list $cell_name $cell $role]
        }
      }
    }
    set control {}
    set missing {}
    foreach {role label pattern count} $groups {
      set entries [expr {[dict exists $found $label] ? [dict get $found $label] : {}}]
      if {[llength $entries] != $count} {
        lappend missing "$label ([llength $entries] of $count)"
      }
      lappend control {*}$entries
    }
    set control [lsort -dictionary -index 0 $control]

    # Check that the word-valid copies are the registers that sym_valid loads
    set loaded {}
    foreach pin [get_fanout -from [get_ports sym_valid] -flat -endpoints_only -trace_arcs timing] {
      if {![$pin is_top_level_port]} {
        lappend loaded [string map {\\ {}} [get_full_name [$pin instance]]]
      }
    }
    set copies {}
    foreach entry $control {
      if {[lindex $entry 2] eq "word valid"} {
        lappend copies [lindex $entry 0]
      }
    }
    foreach register [lsort -unique $loaded] {
      if {$register ni $copies} {
        lappend missing "sym_valid loads $register, which has no word-valid name"
      }
    }
    foreach line $missing {
      puts "    not found: $line"
    }

    # Time every path from and into the registers at setup and hold
    set touching {}
    set pairs {}
    set effects {}
    set untimed_behind 0
    set total_endpoints 0
    set total_inputs 0
    set worst {}
    foreach entry $control {
      lassign $entry register cell role
      dict set touching "Instance [get_full_name $cell]" 1
      foreach pin [get_pins -of_objects $cell] {
        dict set touching "Pin [get_full_name $pin]" 1
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set touching "Net [get_full_name $net]" 1
        }
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ne "SE" && [sta::pin_sim_logic_value $pin] in {0 1}} {
          lappend effects "$register/$pin_name held at [sta::pin_sim_logic_value $pin] by case analysis"
        }
      }

      # List the endpoints, leaving out those that the mode cannot time
      set endpoints {}
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs timing] {
        if {[behind_held_gate $pin]} {
          incr untimed_behind
          continue
        }
        dict set endpoints [get_full_name $pin] 1
        if {[$pin is_top_level_port]} {
          dict set touching "Port [get_full_name $pin]" 1
        }
      }
      incr total_endpoints [dict size $endpoints]

      # Keep the worst end of each side and every end that is not single-cycle
      set figures {}
      foreach side {max min} {
        set seen {}
        foreach end [find_timing_paths -from $cell -path_delay $side -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained] {
          set endpoint [get_full_name [$end pin]]
          if {![dict exists $endpoints $endpoint]} {
            continue
          }
          dict set seen $endpoint 1
          set kind [path_kind $end $side]
          if {$kind ne "single"} {
            lappend effects "$register to $endpoint ($side): $kind"
            continue
          }
          dict set pairs "[get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]]" 1
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $figures $side] || $slack < [lindex [dict get $figures $side] 0]} {
            dict set figures $side [list $slack $endpoint]
          }
          if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack $register $endpoint]
          }
        }
        foreach endpoint [dict keys $endpoints] {
          if {![dict exists $seen $endpoint]} {
            lappend effects "$register to $endpoint ($side): untimed"
          }
        }
      }
      set texts {}
      foreach {side label} {max setup min hold} {
        if {[dict exists $figures $side]} {
          lappend texts [format "%s %+.1f ps at %s" $label {*}[dict get $figures $side]]
        } else {
          lappend texts "$label none"
        }
      }
      puts [format "  valid_bank %s: %s %s, %d endpoints, %s" $scope $role $register [dict size $endpoints] [join $texts {, }]]

      # Check the paths into its data pins from every startpoint
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ni {D SI}} {
          continue
        }
        foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs timing] {
          if {[$start is_top_level_port]} {
            dict set touching "Port [get_full_name $start]" 1
          } elseif {[get_pins -quiet -of_objects [$start instance] -filter "direction==input"] eq ""} {
            continue
          } elseif {[behind_held_gate $start]} {
            incr untimed_behind
            continue
          }
          foreach side {max min} {
            set ends [find_timing_paths -from $start -to $pin -path_delay $side -unconstrained]
            set kind [expr {[llength $ends] == 0 ? "untimed" : [path_kind [lindex $ends 0] $side]}]
            if {$kind ne "single"} {
              lappend effects "[get_full_name $start] to $register/[get_property $pin lib_pin_name] ($side): $kind"
              continue
            }
            set end [lindex $ends 0]
            incr total_inputs
            dict set pairs "[get_name [get_property $end startpoint_clock]] [get_name [$end target_clk]]" 1
          }
        }
      }
    }

    # Check every recorded exception against the registers and the clocks of their paths
    set counts {}
    set named {}
    foreach command $::exceptions {
      set keyword [namespace tail [lindex $command 0]]
      dict incr counts $keyword
      set option ""
      set clocks {}
      set restricted 0
      set hits {}
      foreach word [lrange $command 1 end] {
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge direction]} {
          set option $direction
          continue
        } elseif {[string match -* $word]} {
          set option ""
          continue
        }
        foreach item $word {
          if {![sta::is_object $item]} {
            continue
          }
          set kind [sta::object_type $item]
          if {$kind eq "Clock"} {
            dict lappend clocks $option [get_name $item]
            continue
          }
          set restricted 1
          if {[dict exists $touching "$kind [get_full_name $item]"]} {
            lappend hits "$kind [get_full_name $item]"
          }
        }
      }
      if {!$restricted && ![dict exists $clocks through] && [dict size $clocks] > 0} {
        foreach pair [dict keys $pairs] {
          lassign $pair launch capture
          if {(![dict exists $clocks from] || $launch in [dict get $clocks from])
              && (![dict exists $clocks to] || $capture in [dict get $clocks to])} {
            lappend hits "paths from $launch to $capture"
          }
        }
      }
      if {[llength $hits] > 0} {
        lappend named "$keyword on [join [lsort -unique $hits] {, }]"
      }
    }
    set summary [join [lmap {keyword count} [lsort -stride 2 $counts] {format "%s %d" $keyword $count}] {, }]
    set clock_pairs [join [lmap pair [lsort [dict keys $pairs]] {join $pair " to "}] {, }]
    puts [format "  valid_bank %s: %d setup and hold paths into their data pins, from every startpoint" $scope $total_inputs]
    puts [format "  valid_bank %s: %d exceptions in %s (%s), %d touch these registers, whose paths run %s" \
      $scope [llength $::exceptions] [file tail $sdc_file] $summary [llength $named] $clock_pairs]
    if {$untimed_behind > 0} {
      puts "  valid_bank $scope: $untimed_behind endpoints and startpoints sit behind gates held open by a constant SE, have no clock edge in this mode and are not judged"
    }
    foreach line [lrange $named 0 9] {
      puts "    exception: $line"
    }
    foreach line [lrange $effects 0 9] {
      puts "    not single-cycle: $line"
    }

    if {![dict exists $worst max] || ![dict exists $worst min]} {
      error "no timed path from the registers[expr {[llength $missing] > 0 ? ", not found: [join $missing {, }]" : ""}]"
    }
    lassign [dict get $worst max] setup setup_register setup_endpoint
    lassign [dict get $worst min] hold hold_register hold_endpoint
    set detail [expr {[llength $missing] > 0 ? "not found: [join $missing {, }], " : ""}]
    append detail [format "setup %+.1f ps (%s to %s), hold %+.1f ps (%s to %s) over %d endpoints of %d registers" \
      $setup $setup_register $setup_endpoint $hold $hold_register $hold_endpoint $total_endpoints [llength $control]]
    append detail ", [llength $named] exceptions touch them, [llength $effects] paths not single-cycle"
    verdict $name [expr {[llength $missing] == 0 && $setup >= 0 && $hold >= 0 && [llength $named] == 0 && [llength $effects] == 0}] $detail
  } message]} {
    verdict $name 0 "could not run: $message"
  }
}

puts "physical_clock $scope: $failures checks failed"
if {$failures > 0} {
  exit 1
}
