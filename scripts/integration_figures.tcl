# Integration guide figures at one corner

fconfigure stdout -buffering line
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(INTEGRATION_CORNER)
set figures_file $::env(INTEGRATION_FIGURES)
set constraints_dir [file normalize [expr {[info exists ::env(INTEGRATION_CONSTRAINTS)] ? $::env(INTEGRATION_CONSTRAINTS) : "$root/constraints"}]]
set started [clock seconds]
file delete -force $figures_file

proc progress {message} {
  puts "integration_figures $::corner: $message ([expr {[clock seconds] - $::started}] s)"
}

# Stop at the first figure that can't be computed
# The figures file is written under another name and renamed at the end, so a failed session
# leaves none behind.
proc fail {message} {
  puts "integration_figures $::corner: FAIL $message"
  if {[info exists ::stream]} {
    close $::stream
    file delete -force $::figures_file.tmp
  }
  exit 1
}

proc figure {label value} {
  set line [format "%-44s %s" $label $value]
  puts $::stream $line
  puts "  $line"
}

proc need_file {kind path} {
  if {$path eq "" || ![file readable $path]} {
    fail "$kind '$path' does not exist or can't be read"
  }
}

proc signed {value} {
  return [format "%+.1f ps" $value]
}

if {$corner ni {SS FF}} {
  fail "corner '$corner', wanted SS or FF"
}
foreach {kind name} {database INTEGRATION_ODB parasitics INTEGRATION_SPEF "scan chain list" INTEGRATION_CHAINS} {
  need_file $kind [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set stream [open $figures_file.tmp w]
figure "corner" $corner
figure "database" [file normalize $::env(INTEGRATION_ODB)]
figure "parasitics" [file normalize $::env(INTEGRATION_SPEF)]
figure "scan chain list" [file normalize $::env(INTEGRATION_CHAINS)]

# Read the database
read_db $::env(INTEGRATION_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
progress "read $::env(INTEGRATION_ODB)"

# Read the scan chains and find every flop in the database
set chains {}
set chain_stream [open $::env(INTEGRATION_CHAINS)]
while {[gets $chain_stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name clock]} {
    fail "unparsed line in $::env(INTEGRATION_CHAINS): $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    fail "scan chain $chain position $position names $name, which is not in the database"
  }
  dict lappend chains $chain [list $position $clock]
}
close $chain_stream
if {[dict size $chains] == 0} {
  fail "no scan chain in $::env(INTEGRATION_CHAINS)"
}
progress "[dict size $chains] scan chains found in the database"

# Read the corner's libraries and the parasitics
set libraries $::env(INTEGRATION_LIBERTY)
if {[llength $libraries] == 0} {
  fail "no libraries for $corner"
}
foreach library $libraries {
  need_file library $library
  read_liberty $library
}
read_spef $::env(INTEGRATION_SPEF)
set_cmd_units -time ps -capacitance fF
progress "read [llength $libraries] libraries and $::env(INTEGRATION_SPEF)"

# Read the func constraints with the tree built
# The port budgets count from the mean clock arrival, which the constraints measure only once
# ::clock_tree_built is set.
set ::clock_tree_built 1
set func_sdc $constraints_dir/tx_dpd_func.sdc
need_file constraints $func_sdc
read_sdc $func_sdc
set_propagated_clock [all_clocks]
progress "read $func_sdc"

# Return {slack start end arrival target_delay margin start_arrival} of the worst path, or fail
# Path ends are read at once, because the next search frees them.
proc worst_path {label side args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst ne {} && $slack >= [lindex $worst 0]} {
      continue
    }
    set start [get_full_name [[[$end path] start_path] pin]]
    set worst [list $slack $start [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]] \
      [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$end margin]] \
      [sta::time_sta_ui [[[$end path] start_path] arrival]]]
  }
  if {$worst eq {}} {
    fail "no timed [expr {$side eq "max" ? "setup" : "hold"}] path for $label"
  }
  return $worst
}

proc port_figure {mode label side args} {
  set worst [worst_path $label $side {*}$args]
  lassign $worst slack start end
  figure "$mode [expr {$side eq "max" ? "setup" : "hold"}] $label" "[signed $slack] ($start to $end)"
  return $worst
}

# Time every port group at setup and hold
set groups {
  {symbol inputs}      -from {sym_data[*] sym_valid}
  {observation inputs} -from {obs_sample[*] obs_valid}
  {AHB inputs}         -from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}
  {DAC outputs}        -to   {dac_code[*] dac_valid}
  {obs_phase outputs}  -to   {obs_phase[*]}
  {AHB outputs}        -to   {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}
foreach side {max min} {
  foreach {label option ports} $groups {
    port_figure func $label $side $option [get_ports $ports]
  }
}

# Time the scan ports, inputs and outputs together
set scan_groups {
  {core scan ports}   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
                      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
  {fabric scan ports} {scan_in[15]} {scan_out[15]}
}
foreach side {max min} {
  foreach {label inputs outputs} $scan_groups {
    set from_worst [worst_path "$label, inputs" $side -from [get_ports $inputs]]
    set to_worst [worst_path "$label, outputs" $side -to [get_ports $outputs]]
    set worst [expr {[lindex $from_worst 0] <= [lindex $to_worst 0] ? $from_worst : $to_worst}]
    figure "func [expr {$side eq "max" ? "setup" : "hold"}] $label" "[signed [lindex $worst 0]] ([lindex $worst 1] to [lindex $worst 2])"
  }
}
progress "timed the port groups"

# Report the latest DAC code against its output delay
# The time after the edge is the data arrival less the reference register's clock arrival, the
# same point that the output delay counts from.
set dac_worst [worst_path "DAC outputs" max -to [get_ports {dac_code[*] dac_valid}]]
lassign $dac_worst slack start end arrival target_delay margin
figure "func DAC latest code" "$end at [format %.1f [expr {$arrival - $target_delay}]] ps after the core_clk edge at the reference register"
figure "func DAC output delay, max" [format "%.1f ps" $margin]

# Time the reset bounds
foreach port {core_rst_n fabric_rst_n} {
  port_figure func "reset bound $port" max -from [get_ports $port]
}

# Time hold between registers, with and without the SRAMs
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set flop_clock_pins {}
set flop_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_data_pins $pin
  }
}
port_figure func "register to register" min -from [all_registers -clock_pins] -to [all_registers -data_pins]
port_figure func "register to register, flops only" min -from $flop_clock_pins -to $flop_data_pins
progress "timed the resets and the register paths"

# Count the port paths that end or start at an SRAM
set sram_ends 0
set input_ends [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs timing]
foreach pin $input_ends {
  if {![$pin is_top_level_port] && [dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sram_ends
  }
}
set sram_starts 0
set output_starts [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs timing]
foreach pin $output_starts {
  if {![$pin is_top_level_port] && [dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sram_starts
  }
}
figure "func port paths at an SRAM" \
  "$sram_ends of [llength $input_ends] input endpoints, $sram_starts of [llength $output_starts] output startpoints"

# Return the registers next to a set of ports, as {name dbInst}
proc port_registers {ports direction} {
  set pins [expr {$direction eq "in"
    ? [get_fanout -from [get_ports $ports] -flat -endpoints_only -trace_arcs timing]
    : [get_fanin -to [get_ports $ports] -flat -startpoints_only -trace_arcs timing]}]
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set found [$inst getName] $inst
  }
  if {[dict size $found] == 0} {
    fail "no register next to $ports"
  }
  return $found
}

# Return the distance in um from a cell's centre to one die edge
proc edge_distance {inst edge} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [dict get [dict create \
    west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]] $edge]
  return [expr {$distance / double($::dbu)}]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Return count, median, number within a limit and the farthest register from an edge
proc spread {registers edge limit} {
  set distances {}
  set farthest ""
  set largest -1.0
  dict for {name inst} $registers {
    set distance [edge_distance $inst $edge]
    lappend distances $distance
    if {$distance > $largest} {
      set largest $distance
      set farthest $name
    }
  }
  set within 0
  foreach distance $distances {
    if {$distance <= $limit} {
      incr within
    }
  }
  set farthest [string map {\\ {}} $farthest]
  if {[llength $distances] == 1} {
    return [format "1 register, %.1f um from the %s edge (%s)" $largest $edge $farthest]
  }
  return [format "%d registers from the %s edge, median %.1f um, %d within %g um, nearest %.1f um, farthest %.1f um (%s)" \
    [llength $distances] $edge [median $distances] $within $limit [tcl::mathfunc::min {*}$distances] $largest $farthest]
}

# Measure the port registers from the edge that carries their pins
figure "position sym_data registers" [spread [port_registers {sym_data[*]} in] west 20]
figure "position sym_valid registers" [spread [port_registers {sym_valid} in] west 20]
figure "position dac_code registers" [spread [port_registers {dac_code[*]} out] east 10]
figure "position dac_valid register" [spread [port_registers {dac_valid} out] east 10]
figure "position observation input registers" [spread [port_registers {obs_sample[*] obs_valid} in] north 10]
figure "position obs_phase registers" [spread [port_registers {obs_phase[*]} out] north 10]
figure "position AHB output registers" [spread [port_registers {ahb_hreadyout ahb_hresp ahb_hrdata[*]} out] south 5]

# Measure the AHB input registers, nearest per input and all of them
# An input that loads no register at all is counted and left out.
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set loading 0
set nearest_each {}
set every {}
foreach port $host_inputs {
  set distances {}
  foreach pin [get_fanout -from $port -flat -endpoints_only -trace_arcs timing] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set distance [edge_distance $inst south]
    lappend distances $distance
    dict set every [$inst getName] $distance
  }
  if {[llength $distances] > 0} {
    incr loading
    lappend nearest_each [tcl::mathfunc::min {*}$distances]
  }
}
if {$loading == 0} {
  fail "no AHB input loads a register"
}
figure "position AHB input registers" [format "%d of %d inputs load a register, nearest of each within %.1f um of the south edge, all %d within %.1f um" \
  $loading [llength $host_inputs] [tcl::mathfunc::max {*}$nearest_each] [dict size $every] [tcl::mathfunc::max {*}[dict values $every]]]
progress "measured the port registers"

# Read the shift constraints and release scan_en
set shift_sdc $constraints_dir/tx_dpd_shift.sdc
need_file constraints $shift_sdc
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set shift_period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
set shift_mean [mean_clock_arrival core_clk]
progress "read $shift_sdc over the func constraints and released scan_en"

# Report the chain lengths with the shift load time
# Every scan flop has an inverting output, so an odd chain returns its pattern inverted.
foreach chain [lsort -integer [dict keys $chains]] {
  set entries [dict get $chains $chain]
  set positions [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set clocks [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  if {[lindex $positions 0] != 0 || [lindex $positions end] != [llength $positions] - 1
      || [llength [lsort -unique $positions]] != [llength $positions]} {
    fail "scan chain $chain has gaps or repeats in its positions"
  }
  if {[llength $clocks] != 1} {
    fail "scan chain $chain mixes the clocks $clocks"
  }
  set length [llength $entries]
  figure "scan chain $chain" [format "%d flops on %s, load %.2f us at the shift clock, pattern out %s" \
    $length $clocks [expr {$length * [sta::time_sta_ui [[sta::find_clock $clocks] period]] / 1e6}] \
    [expr {$length % 2 ? "inverted" : "as sent"}]]
}

# Count the loads and cells of the scan_en tree
set load_kinds {}
set tree_cells {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "SE"} {
    dict incr load_kinds [expr {[string match ICG* $master] ? "clock gate" : "scan flop"}]
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    dict set tree_cells [get_full_name $cell] $master
  } elseif {[get_property $pin direction] eq "input"} {
    dict incr load_kinds "other ($master)"
  }
}
if {[dict size $load_kinds] == 0} {
  fail "scan_en reaches no SE pin"
}
set loads [tcl::mathop::+ {*}[dict values $load_kinds]]
figure "shift scan_en loads" [format "%d pins (%s) through %d buffers and inverters" $loads \
  [join [lmap {kind count} $load_kinds {format "%d %s" $count $kind}] ", "] [dict size $tree_cells]]

# Time scan_en to every SE pin with the case analysis released
# The tree delay runs from the port pin, so it leaves out the input delay and the reference
# register's clock arrival that the port's arrival carries.
set farthest {}
set port_arrival {}
foreach end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_name [$end target_clk]]
  set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
  if {![dict exists $farthest $clock] || $delay > [lindex [dict get $farthest $clock] 0]} {
    dict set farthest $clock [list $delay [get_full_name [$end pin]]]
  }
}
foreach {clock domain} {core_clk core fabric_clk fabric} {
  if {![dict exists $farthest $clock]} {
    fail "no timed path from scan_en into the $domain domain"
  }
  lassign [dict get $farthest $clock] delay pin
  figure "shift scan_en to the farthest SE pin, $domain" [format "%.1f ps (%s)" $delay $pin]
}
set port_net [[$block findBTerm scan_en] getNet]
lassign [port_figure shift "scan_en, core domain" max -from [get_ports scan_en] -to [get_clocks core_clk]] \
  setup_slack setup_start setup_end setup_arrival setup_target setup_margin setup_start_arrival
lassign [port_figure shift "scan_en, core domain" min -from [get_ports scan_en] -to [get_clocks core_clk]] \
  hold_slack hold_start hold_end hold_arrival hold_target hold_margin hold_start_arrival
set hold_net [[sta::sta_to_db_pin [get_pins $hold_end]] getNet]
figure "shift scan_en hold endpoint net" [expr {$hold_net eq $port_net ? "the port's own net" : "[$hold_net getName], behind the tree"}]

# Turn the slacks into the window around the core_clk edge at the shift mode's mean arrival
figure "shift scan_en latest change" [format "%.1f ps before the next core_clk edge at the mean arrival" \
  [expr {$shift_period + $shift_mean - $setup_start_arrival - $setup_slack}]]
figure "shift scan_en earliest change" [format "%+.1f ps from the core_clk edge at the mean arrival" \
  [expr {$hold_start_arrival - $hold_slack - $shift_mean}]]
figure "shift core_clk mean arrival" [format "%.1f ps" $shift_mean]
figure "shift core_clk period" [format "%.1f ps" $shift_period]

close $stream
unset stream
file rename -force $figures_file.tmp $figures_file
progress "wrote $figures_file"
