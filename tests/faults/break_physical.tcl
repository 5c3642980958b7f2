# Deliberate test bug: a broken copy of a clock-tree database for the physical report
read_db $::env(BREAK_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $library
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  read_liberty $library_dir/$name.lib
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Find the registers next to the ports
# scan_en is held constant in both modes, so it is left out like the clocks.
set port_registers {}
set data_inputs [get_ports -filter "direction==input" {*}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port $data_inputs {get_full_name $port}] {^(core_clk|fabric_clk|scan_en)$}]
foreach pin [get_fanout -from [get_ports $data_inputs] -flat -endpoints_only -trace_arcs timing] {
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [get_ports -filter "direction==output" {*}] -flat -startpoints_only -trace_arcs timing] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
puts "[dict size $port_registers] registers next to the ports"

# Return the clock port above a register clock pin, and whether a clock gate lies between
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    set inputs {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gated]
}

# Put a chain of small buffers in front of a register clock pin
proc detour {flop stages} {
  set block [ord::get_db_block]
  set clock_pin [$flop findITerm CLK]
  set previous [$clock_pin getNet]
  $clock_pin disconnect
  set small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set box [$flop getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $small_buffer clock_detour_${stage}_[$flop getId]]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block clock_detour_net_${stage}_[$flop getId]]
    [$buffer findITerm Y] connect $previous
  }
  $clock_pin connect $previous
  puts "put $stages BUFx2 stages in front of [$flop getName]/CLK"
}

# Slow one ungated port register of each clock, so both modes see it
# The gated ones have no launching edge in shift mode.
set slowed {}
foreach name [lsort [dict keys $port_registers]] {
  set flop [$block findInst $name]
  set clock_pin [$flop findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  lassign [clock_source $clock_pin] port gated
  if {$port in {core_clk fabric_clk} && !$gated && ![dict exists $slowed $port]} {
    dict set slowed $port $name
    detour $flop 10
  }
}
if {[dict size $slowed] != 2} {
  error "found ungated port registers only on [dict keys $slowed]"
}

# Shrink the largest register-only leaf of the tree to a hold buffer
set best ""
set best_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$sink getMaster] getName]]
        || [dict exists $port_registers [$sink getName]]} {
      set count -1
      break
    }
    incr count
  }
  if {$count > $best_count} {
    set best $inst
    set best_count $count
  }
}
if {$best eq ""} {
  error "no clock leaf drives registers alone"
}
set was [[$best getMaster] getName]
$best swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
puts "shrank [$best getName] from $was to HB1xp67_ASAP7_75t_L ($best_count registers)"

# Move every RVT logic cell to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[is_physical [$inst getMaster]] || ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "moved $swapped RVT cells to SLVT"

# Fill the core to 75% with loose buffers
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_physical $master]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set padding [$db findMaster BUFx24_ASAP7_75t_L]
set pad_area [expr {[$padding getWidth] * double([$padding getHeight]) / $dbu / $dbu}]
set pads [expr {int(ceil((0.75 * $core_area - $used) / $pad_area))}]
for {set index 0} {$index < $pads} {incr index} {
  odb::dbInst_create $block $padding utilization_pad_$index
}
puts [format "added %d BUFx24 cells to %.1f um2 of cells in a core of %.1f um2" $pads $used $core_area]

# Rename the bank select and slow one word-valid copy behind 40 hold buffers
set slowed_copy ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_coef_bank\.bank_sel\$} $name]} {
    $inst rename [string map {bank_sel bank_number} [$inst getName]]
    puts "renamed $name to [$inst getName]"
  } elseif {[regexp {^u_input\.g_group\[1\]\.valid_q\$} $name]} {
    set slowed_copy $inst
  }
}
if {$slowed_copy eq ""} {
  error "no u_input.g_group\[1\].valid_q register"
}
set output [$slowed_copy findITerm QN]
set loads [$output getNet]
$output disconnect
set previous [odb::dbNet_create $block valid_detour_net_start]
$output connect $previous
set hold_buffer [$db findMaster HB1xp67_ASAP7_75t_L]
set box [$slowed_copy getBBox]
for {set stage 0} {$stage < 40} {incr stage} {
  set buffer [odb::dbInst_create $block $hold_buffer valid_detour_$stage]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [expr {$stage == 39 ? $loads : [odb::dbNet_create $block valid_detour_net_$stage]}]
  [$buffer findITerm Y] connect $previous
}
puts "put 40 HB1xp67 stages behind [$slowed_copy getName]/QN"

# Widen the die by 0.54 um on the east edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.54 * $dbu)}] [$die yMax]]
puts "widened the die to [expr {[[$block getDieArea] dx] / double($dbu)}] um"

write_db $::env(BREAK_TARGET)
