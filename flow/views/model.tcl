# Timing model of the block at one corner

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)
set started [clock seconds]
proc progress {message} {
  puts "model $::corner: $message ([expr {[clock seconds] - $::started}] s)"
}

# Read the routed block and the corner's libraries only
# With a second corner loaded, the fast model takes the slow clock-to-output.
read_db $::env(VIEWS_ODB)
define_corners $corner
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $library
}
progress "read [llength $::env(VIEWS_LIBERTY)] libraries"

# Read the constraints, then the parasitics
# A load set after read_spef is timed wrongly until the parasitics are read again. The output
# loads come off before the parasitics are read: write_timing_model leaves them out of its arcs,
# but with parasitics read it keeps the delay that the load gave each output's driver, and the
# module would then count the load twice.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_load 0 [all_outputs]
read_spef -corner $corner $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
progress "read $::env(VIEWS_SDC) and $::env(VIEWS_SPEF)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set raw $out_dir/tx_dpd_${corner}.raw.lib
write_timing_model -scene $corner -library_name tx_dpd_$corner -cell_name tx_dpd $raw
progress "wrote $raw"

# Mend the model's cell
# write_timing_model gives the summed cell area, without its semicolon, and takes the supply
# ports for signal inputs. The module needs the footprint and supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set footprint [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set stream [open $raw r]
set text [read $stream]
close $stream
if {[regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : [format %.4f $footprint];\n" text] != 1} {
  error "no area line in $raw"
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $raw"
}
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pattern [format {\n    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} $name]
  set pin [format "\n    pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $name $name $type]
  if {[regsub $pattern $text $pin text] != 1} {
    error "no signal pin $name to turn into a supply pin in $raw"
  }
}
set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"
if {[regsub {\n(  nom_process )} $text "\n$maps\\1" text] != 1} {
  error "no nom_process line in $raw"
}
set stream [open $out_dir/tx_dpd_${corner}.etm.lib w]
puts -nonewline $stream $text
close $stream
file delete $raw
progress [format "wrote %s with area %.1f um2 and supply pins at %.2f V" $out_dir/tx_dpd_${corner}.etm.lib $footprint $voltage]

# Return the early or late arrival of a clock's rising edge at a register clock pin, in ps
proc rising_arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $side arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Measure each clock at the register that the port budgets count from, in each mode
# The constraints refer the budgets to the register nearest the mean arrival, with its early
# arrival for -min and its late one for -max. Only the case value of scan_en tells the modes
# apart in the clock tree.
set stream [open $out_dir/arrival_${corner}.tmp w]
foreach {mode scan_enable} {func 0 shift 1} {
  set_case_analysis $scan_enable [get_ports scan_en]
  foreach clock {core_clk fabric_clk} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    set early [rising_arrival $reference $clock min]
    set late [rising_arrival $reference $clock max]
    puts $stream [format "%s %s %.3f %.3f %s" $mode $clock $early $late [get_full_name $reference]]
    progress [format "%s %s at %s, early %.1f ps, late %.1f ps, mean of all registers %.1f ps" \
      $mode $clock [get_full_name $reference] $early $late [mean_clock_arrival $clock]]
  }
}
close $stream
file rename -force $out_dir/arrival_${corner}.tmp $out_dir/arrival_${corner}.txt

# Time every output's clock-to-output delay, late and early, over a range of external loads
# write_timing_model lumps the output wire with the load at the driver, which read scan_out[8] 6 ps
# fast at the FF corner, and writes the late arc only. flow/views/c2o_tables.py writes these
# figures into the late and early models as tables of the external load. The parasitics are read
# again after each load, or the load is timed without them. The arcs carry no derate, since the
# module derates them with its own.
unset_timing_derate
# The tables are of the func mode, as write_timing_model wrote the model; the arrivals above left
# scan_en at the shift mode's value.
set_case_analysis 0 [get_ports scan_en]
set loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set stream [open $out_dir/c2o_${corner}.tmp w]
puts $stream "corner $corner"
puts $stream "loads $loads"
foreach load $loads {
  set_load $load [all_outputs]
  read_spef -corner $corner $::env(VIEWS_SPEF)
  set lines 0
  foreach port [get_ports -filter "direction==output" *] {
    set name [get_full_name $port]
    foreach side {max min} {
      set worst {}
      foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
        set tag [[[$path_end path] start_path] tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
          error "no launching clock in the path tag '$tag' to $name"
        }
        if {$mark ne "^"} {
          error "$name is launched by a falling edge of $clock, which the model's tables do not hold"
        }
        set key [list $clock rising [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]]
        set arrival [$path_end data_arrival_time]
        if {[dict exists $worst $key]} {
          set arrival [tcl::mathfunc::$side $arrival [dict get $worst $key]]
        }
        dict set worst $key $arrival
      }
      dict for {key arrival} $worst {
        set slew [get_property $port slew_${side}_[lindex $key 2]]
        puts $stream [format "%s %s %s %s %s %s %.4f %.4f" $side $name {*}$key $load \
          [sta::time_sta_ui $arrival] $slew]
        incr lines
      }
    }
  }
  progress "clock-to-output of every output at $load fF, $lines arcs"
}
puts $stream "complete"
close $stream
file rename -force $out_dir/c2o_${corner}.tmp $out_dir/c2o_${corner}.txt
