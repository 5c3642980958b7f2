# Wire estimate against extraction

source $::env(SCRIPTS_DIR)/load.tcl

proc note {text} {
  puts "rc_compare: $text"
  flush stdout
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set index [expr {min($count - 1, int($fraction * $count))}]
  return [lindex $sorted $index]
}

# Check the inputs
set odb [env_or RC_ODB ""]
set spef [env_or RC_SPEF ""]
set sdc [env_or RC_SDC [file rootname $odb].sdc]
set layer_files [env_or RC_LAYER_FILES $::env(LAYER_PARASITICS_FILE)]
set out [env_or RC_OUT [file join $::env(RESULTS_DIR) rc_compare]]
set worst_count [env_or RC_COUNT 20]
foreach file [concat [list $odb $spef $sdc] $layer_files] {
  if {![file readable $file] || [file size $file] == 0} {
    error "rc_compare: cannot read $file"
  }
}
if {[file dirname [file normalize $sdc]] ne [file dirname [file normalize $odb]]} {
  error "rc_compare: $sdc must lie beside $odb"
}
file mkdir $out

# Load the global-routed database
note "loading $odb"
set ::env(RESULTS_DIR) [file dirname $odb]
load_design [file tail $odb] [file tail $sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set db_nets [string map {\\ {}} [$net getName]] [expr {[$net getSigType] eq "CLOCK"}]
}
note "[dict size $db_nets] signal and clock nets in the database"
if {[dict size $db_nets] == 0} {
  error "rc_compare: no nets in $odb"
}

# Total wire C (fF, coupling included) and R (ohm) of every net of a SPEF
proc spef_totals {file} {
  set c_scale 1.0
  set r_scale 1.0
  set names [dict create]
  set totals [dict create]
  set section ""
  set net ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT*} {
        lassign $line key value unit
        set c_scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
      }
      {\*R_UNIT*} {
        lassign $line key value unit
        set r_scale [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
      }
      {\*NAME_MAP*} {
        set section map
      }
      {\*D_NET *} {
        set key [lindex $line 1]
        if {[dict exists $names $key]} {
          set net [dict get $names $key]
        } else {
          set net [string map {\\ {}} $key]
        }
        set c 0.0
        set r 0.0
        set section net
      }
      {\*CAP*} {
        set section cap
      }
      {\*RES*} {
        set section res
      }
      {\*END*} {
        if {$net ne ""} {
          dict set totals $net [list [expr {$c * $c_scale}] [expr {$r * $r_scale}]]
        }
        set net ""
        set section ""
      }
      default {
        if {$section eq "map" && [regexp {^\*[0-9]+ } $line]} {
          dict set names [lindex $line 0] [string map {\\ {}} [lindex $line 1]]
        } elseif {$section eq "cap" && [llength $line] >= 3} {
          set c [expr {$c + [lindex $line end]}]
        } elseif {$section eq "res" && [llength $line] == 4} {
          set r [expr {$r + [lindex $line 3]}]
        }
      }
    }
  }
  close $stream
  return $totals
}

# Check that the SPEF belongs to this netlist
note "reading $spef"
set extracted [spef_totals $spef]
set matched 0
foreach net [dict keys $extracted] {
  if {[dict exists $db_nets $net]} {
    incr matched
  }
}
set unmatched [expr {[dict size $extracted] - $matched}]
note "SPEF nets: [dict size $extracted], in the database: $matched, not in it: $unmatched"
if {$matched == 0 || $unmatched > 0.01 * [dict size $extracted] || $matched < 0.9 * [dict size $db_nets]} {
  error "rc_compare: $spef does not match the netlist of $odb"
}

# Route the database again with the layer adjustments of the flow's hook. The database keeps no
# global routes, and parasitics cannot be estimated from guides read back with read_guides.
source $::env(PLATFORM_DIR)/fastroute.tcl
set grt_pre [open [env_or RC_GRT_PRE $::env(PRE_GLOBAL_ROUTE_TCL)]]
foreach line [split [read $grt_pre] \n] {
  if {[string match set_global_routing_layer_adjustment* $line]} {
    note "layer adjustment: [lrange $line 1 end]"
    eval $line
  }
}
close $grt_pre
note "global routing"
global_route -congestion_iterations 30
write_guides $out/route.guide

proc worst_endpoints {kind count} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  return [lrange $pins 0 [expr {$count - 1}]]
}

proc endpoint_slacks {pins kind} {
  set slacks [dict create]
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    dict set slacks $pin [get_property $object slack_$kind]
  }
  return $slacks
}

proc worst_slack {kind} {
  return [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

proc report_same_paths {paths file_stem} {
  set indices [dict create max 0 min 0]
  foreach pins $paths {
    lassign $pins kind
    set index [dict get $indices $kind]
    dict incr indices $kind
    set pins [lrange $pins 1 end]
    set args [list -path_delay $kind -from [lindex $pins 0] -to [lindex $pins end]]
    foreach pin [lrange $pins 1 end-1] {
      lappend args -through $pin
    }
    report_checks {*}$args -format full_clock_expanded -fields {slew cap input_pin fanout} \
      -digits 2 > ${file_stem}_${kind}_$index.txt
  }
}

# Estimate with each set of layer values
set estimates {}
foreach layer_file $layer_files {
  note "estimating with $layer_file"
  source $layer_file
  set stem $out/est[llength $estimates]
  estimate_parasitics -global_routing -spef_file $stem.spef
  lappend estimates [dict create file $layer_file stem $stem \
    setup [worst_slack max] hold [worst_slack min] \
    max_list [worst_endpoints max $worst_count] min_list [worst_endpoints min $worst_count]]
  note "estimate: setup [dict get [lindex $estimates end] setup] ps, hold [dict get [lindex $estimates end] hold] ps"
}

# Time the extracted wires
note "timing the extracted wires"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ext_setup [worst_slack max]
set ext_hold [worst_slack min]
set ext_max_list [worst_endpoints max $worst_count]
set ext_min_list [worst_endpoints min $worst_count]
note "extracted: setup $ext_setup ps, hold $ext_hold ps"
set all_max $ext_max_list
set all_min $ext_min_list
foreach estimate $estimates {
  set all_max [concat $all_max [dict get $estimate max_list]]
  set all_min [concat $all_min [dict get $estimate min_list]]
}
set all_max [lsort -unique $all_max]
set all_min [lsort -unique $all_min]
set ext_max [endpoint_slacks $all_max max]
set ext_min [endpoint_slacks $all_min min]

# Keep the pins of the worst extracted paths and report them
set paths {}
foreach kind {max min} {
  set index 0
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 3 -endpoint_path_count 1 \
                      -sort_by_slack] {
    if {$index < 3} {
      set pins [list $kind]
      foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend paths $pins
    }
    incr index
  }
}
report_same_paths $paths $out/ext_path

# Net by net comparison
proc net_ratios {estimated extracted db_nets out_file} {
  set stream [open $out_file w]
  puts $stream "net clock c_est_ff c_ext_ff r_est_ohm r_ext_ohm"
  set result [dict create]
  foreach group {signal clock} {
    dict set result $group [dict create count 0 c_est 0.0 c_ext 0.0 r_est 0.0 r_ext 0.0 c_ratios {} r_ratios {}]
  }
  dict for {net values} $estimated {
    if {![dict exists $extracted $net] || ![dict exists $db_nets $net]} {
      continue
    }
    lassign $values est_c est_r
    lassign [dict get $extracted $net] ext_c ext_r
    set clock [dict get $db_nets $net]
    puts $stream [format "%s %d %.4f %.4f %.1f %.1f" $net $clock $est_c $ext_c $est_r $ext_r]
    set group [expr {$clock ? "clock" : "signal"}]
    set totals [dict get $result $group]
    dict incr totals count
    foreach {key value} [list c_est $est_c c_ext $ext_c r_est $est_r r_ext $ext_r] {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    if {$est_c > 0.05 && $ext_c > 0.05} {
      dict lappend totals c_ratios [expr {$ext_c / $est_c}]
    }
    if {$est_r > 1.0 && $ext_r > 1.0} {
      dict lappend totals r_ratios [expr {$ext_r / $est_r}]
    }
    dict set result $group $totals
  }
  close $stream
  return $result
}

proc stage_rows {file} {
  set rows {}
  set section launch
  set slack ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s+[-0-9.]+\s+data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(?:(\d+)\s+([0-9.]+)\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
           $line -> fanout cap slew delay time pin cell]} {
      lappend rows [list $section $pin $cell [expr {$fanout ne ""}] $delay $slew]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  close $stream
  return [list $slack $rows]
}

# Sum the wire and cell delay of launch clock, data and capture clock
proc path_parts {rows} {
  set start -1
  set index 0
  foreach row $rows {
    lassign $row section pin
    if {$section eq "launch" && [string match */CLK $pin]} {
      set start $index
    }
    incr index
  }
  set parts [dict create]
  set index 0
  foreach row $rows {
    lassign $row section pin cell is_output delay
    if {$section eq "capture"} {
      set part "capture clock"
    } elseif {$index <= $start} {
      set part "launch clock"
    } else {
      set part data
    }
    set key "$part [expr {$is_output ? {cell} : {wire}}]"
    if {![dict exists $parts $key]} {
      dict set parts $key 0.0
    }
    dict set parts $key [expr {[dict get $parts $key] + $delay}]
    incr index
  }
  return $parts
}

set failures 0
set estimate_index 0
foreach estimate $estimates {
  set layer_file [dict get $estimate file]
  set stem [dict get $estimate stem]
  note "comparing with $layer_file"
  source $layer_file
  estimate_parasitics -global_routing
  set est_max [endpoint_slacks $all_max max]
  set est_min [endpoint_slacks $all_min min]
  report_same_paths $paths ${stem}_path

  # Nets
  set estimated [spef_totals [lindex [glob $stem*.spef] 0]]
  set ratios [net_ratios $estimated $extracted $db_nets $stem.nets.txt]
  set compared 0
  foreach group {signal clock} {
    dict with ratios $group {
      incr compared $count
      if {$count == 0} {
        continue
      }
      puts [format "%-6s nets %6d  C est %8.0f fF ext %8.0f fF (%.3f), per net p5 %.2f median %.2f p95 %.2f" \
              $group $count $c_est $c_ext [expr {$c_ext / max($c_est, 1e-9)}] \
              [percentile $c_ratios 0.05] [percentile $c_ratios 0.5] [percentile $c_ratios 0.95]]
      puts [format "%-6s             R est %8.0f kohm ext %8.0f kohm (%.3f), per net p5 %.2f median %.2f p95 %.2f" \
              $group [expr {$r_est / 1e3}] [expr {$r_ext / 1e3}] [expr {$r_ext / max($r_est, 1e-9)}] \
              [percentile $r_ratios 0.05] [percentile $r_ratios 0.5] [percentile $r_ratios 0.95]]
    }
  }
  if {$compared == 0} {
    incr failures
    note "no nets compared for $layer_file"
  }

  # Endpoints
  foreach {kind list ext_slacks est_slacks} [list setup $ext_max_list $ext_max $est_max \
                                                hold $ext_min_list $ext_min $est_min] {
    puts "Worst $worst_count $kind endpoints of the extracted wires: slack estimated, extracted (ps)"
    set gaps {}
    foreach pin $list {
      set est [dict get $est_slacks $pin]
      set ext [dict get $ext_slacks $pin]
      puts [format "  %-60s %8.2f %8.2f" $pin $est $ext]
    }
    dict for {pin ext} $ext_slacks {
      lappend gaps [expr {[dict get $est_slacks $pin] - $ext}]
    }
    puts [format "  %s gap, estimate minus extraction over %d endpoints: largest %.1f ps, median %.1f ps" \
            $kind [llength $gaps] [lindex [lsort -real $gaps] end] [percentile $gaps 0.5]]
  }

  # Paths
  set indices [dict create max 0 min 0]
  foreach pins $paths {
    set kind [lindex $pins 0]
    set kind_index [dict get $indices $kind]
    dict incr indices $kind
    lassign [stage_rows $out/ext_path_${kind}_$kind_index.txt] ext_slack ext_rows
    lassign [stage_rows ${stem}_path_${kind}_$kind_index.txt] est_slack est_rows
    puts "Path $kind $kind_index to [lindex $pins end]: slack estimated $est_slack, extracted $ext_slack"
    set ext_parts [path_parts $ext_rows]
    set est_parts [path_parts $est_rows]
    foreach part [lsort [dict keys $ext_parts]] {
      set value [expr {[dict exists $est_parts $part] ? [dict get $est_parts $part] : 0.0}]
      puts [format "  %-20s est %8.2f ext %8.2f diff %+7.2f" $part $value [dict get $ext_parts $part] \
              [expr {[dict get $ext_parts $part] - $value}]]
    }
    foreach est_row $est_rows ext_row $ext_rows {
      lassign $est_row section pin cell is_output est_delay est_slew
      lassign $ext_row - ext_pin - - ext_delay ext_slew
      if {$pin ne $ext_pin} {
        break
      }
      if {abs($ext_delay - $est_delay) >= 2.0} {
        puts [format "    %-7s %-55s %-4s %7.2f -> %7.2f (%+6.2f), slew %6.1f -> %6.1f" $section $pin \
                [expr {$is_output ? "cell" : "wire"}] $est_delay $ext_delay [expr {$ext_delay - $est_delay}] \
                $est_slew $ext_slew]
      }
    }
  }
  incr estimate_index
}

# Summary
puts "Summary: worst slack (ps)"
puts [format "  %-50s %8s %8s" "" setup hold]
foreach estimate $estimates {
  puts [format "  %-50s %8s %8s" "estimate, [file tail [file dirname [dict get $estimate file]]]/[file tail [dict get $estimate file]]" \
          [dict get $estimate setup] [dict get $estimate hold]]
}
puts [format "  %-50s %8s %8s" "extraction" $ext_setup $ext_hold]
if {$failures > 0} {
  error "rc_compare: $failures comparisons failed"
}
note "done"
