# Port timing of the routed block at one corner, for the views check

set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)
set started [clock seconds]
proc progress {message} {
  puts "check_timing $::corner: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the block as the model session does
read_db $::env(VIEWS_ODB)
define_corners $corner
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $library
}

# Read the constraints before the tree flag, so the port delays carry no reference pin
# An input delay with a reference pin can't be replaced in OpenSTA, and the arcs below start
# from a delay of 0 at each input.
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
progress "read $::env(VIEWS_SDC) and $::env(VIEWS_SPEF)"

# Take the derates off
# A timing model's arcs carry no derate, because the module derates them with its own.
unset_timing_derate

set stream [open $figures.tmp w]
puts $stream "corner $corner"

# Find the setup and hold margin of every data input
# Setup is the data delay less the capture clock's insertion delay plus the flop's setup time,
# and hold is the insertion delay less the data delay plus the hold time, both taken from an
# ideal clock edge at the port and the largest over the input's endpoints.
set skipped {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend skipped [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend skipped [$bterm getName]
  }
}
set inputs 0
foreach port [get_ports -filter "direction==input" *] {
  set name [get_full_name $port]
  if {$name in $skipped} {
    continue
  }
  set first [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  if {$first eq ""} {
    puts $stream "untimed $name"
    continue
  }
  set clock [get_property $first startpoint_clock]
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $port
  foreach rf {rise fall} {
    foreach side {max min} {
      set worst {}
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock_name} {
          continue
        }
        set data [$path_end data_arrival_time]
        set insertion [$path_end target_clk_delay]
        set check [$path_end margin]
        set margin [expr {$side eq "max" ? $data - $insertion + $check : $insertion - $data + $check}]
        set key [$edge transition]
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
          dict set worst $key $margin
        }
      }
      dict for {edge margin} $worst {
        puts $stream [format "%s %s %s %s %s %.4f" [expr {$side eq "max" ? "setup" : "hold"}] \
          $name $clock_name [expr {$edge eq "^" ? "rising" : "falling"}] $rf [sta::time_sta_ui $margin]]
      }
    }
  }
  incr inputs
  if {$inputs % 25 == 0} {
    progress "$inputs inputs"
  }
}
progress "margins of $inputs inputs"

# Find the clock-to-output delay of every output
proc output_delays {stream kind side} {
  set outputs 0
  foreach port [get_ports -filter "direction==output" *] {
    set name [get_full_name $port]
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set worst {}
    foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
      # Take the launching clock and edge from the start of the path
      set tag [[[$path_end path] start_path] tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        error "no launching clock in the path tag '$tag' to $name"
      }
      set key [list $clock [expr {$mark eq "^" ? "rising" : "falling"}] \
        [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]]
      set arrival [$path_end data_arrival_time]
      if {[dict exists $worst $key]} {
        set arrival [tcl::mathfunc::$side $arrival [dict get $worst $key]]
      }
      dict set worst $key $arrival
    }
    dict for {key arrival} $worst {
      puts $stream [format "%s %s %s %s %s %.4f %.4f" $kind $name {*}$key [sta::time_sta_ui $arrival] $load]
    }
    incr outputs
  }
  return $outputs
}

# Time the outputs at the constraints' loads, then without them, late and early
# The parasitics are read again after the loads change, or the new load is timed without them.
# The late delays belong to the late model, the early ones to the early model.
set outputs [output_delays $stream clock_to_output max]
output_delays $stream clock_to_output_early min
progress "late and early delays of $outputs outputs at the constraints' loads"
set_load 0 [all_outputs]
read_spef -corner $corner $::env(VIEWS_SPEF)
set outputs [output_delays $stream clock_to_output_unloaded max]
output_delays $stream clock_to_output_early_unloaded min
progress "late and early delays of $outputs outputs without load"

puts $stream "complete"
close $stream
file rename -force $figures.tmp $figures
progress "wrote $figures"
