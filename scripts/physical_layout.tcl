# Outline, utilization, Vt mix and barred cells

# Print each line as it comes, for the report driver
fconfigure stdout -buffering line
set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [expr {[info exists ::env(PHYSICAL_ODB)] ? $::env(PHYSICAL_ODB)
  : "$root/build/flow/results/asap7/tx_dpd/base/6_final.odb"}]
set failures 0

proc verdict {name passed detail} {
  puts [format "check %-30s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Run one check; a check that throws has failed
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    verdict $name 0 "could not run: $result"
  } else {
    verdict $name {*}$result
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Read the database
puts "physical_layout: reading $odb_file"
if {![file exists $odb_file] || [catch {read_db $odb_file} message]} {
  set reason [expr {[file exists $odb_file] ? $message : "$odb_file does not exist"}]
  foreach name {die_outline utilization vt_mix barred_cells} {
    verdict $name 0 "could not run: $reason"
  }
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check the die and core outline
# The die is 1.5:1 with west and east the short edges, and the core sits 1.08 um inside it.
check die_outline {
  if {![$tech hasManufacturingGrid]} {
    error "the technology has no manufacturing grid"
  }
  set grid [microns [$tech getManufacturingGrid]]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set margins [dict create \
    west [microns [expr {[$core xMin] - [$die xMin]}]] east [microns [expr {[$die xMax] - [$core xMax]}]] \
    south [microns [expr {[$core yMin] - [$die yMin]}]] north [microns [expr {[$die yMax] - [$core yMax]}]]]
  set errors [list [expr {$width - 215.46}] [expr {$height - 143.64}]]
  dict for {side margin} $margins {
    lappend errors [expr {$margin - 1.08}]
  }
  set worst 0.0
  foreach offset $errors {
    set worst [expr {max($worst, abs($offset))}]
  }
  set detail [format "die %.3f x %.3f um (%.4f:1), core margins W %.3f E %.3f S %.3f N %.3f um, largest error %.3f um, allowed %.3f um" \
    $width $height [expr {$width / $height}] {*}[dict values $margins] $worst $grid]
  list [expr {$worst <= $grid + 1e-9}] $detail
}

# Sum the cell areas by kind and Vt flavour
set cell_area 0.0
set macro_area 0.0
set flavours [dict create LVT {0 0.0} RVT {0 0.0} SLVT {0 0.0} other {0 0.0}]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[is_physical $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    {_ASAP7_75t_SL$} { set flavour SLVT }
    default {
      set flavour other
      dict incr others [$master getName]
    }
  }
  lassign [dict get $flavours $flavour] count sum
  dict set flavours $flavour [list [incr count] [expr {$sum + $area}]]
}

# Check the utilization
check utilization {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area <= 0 || $cell_area <= 0} {
    error "core area $core_area um2, cell area $cell_area um2"
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail [format "%.1f%% (cells %.1f um2 without fill, decap and taps, macros %.1f um2, core %.1f um2), limit 70%%" \
    $percent $cell_area $macro_area $core_area]
  list [expr {$percent <= 70.0}] $detail
}

# Check the Vt mix
check vt_mix {
  set total 0
  dict for {flavour figures} $flavours {
    incr total [lindex $figures 0]
  }
  if {$total == 0} {
    error "no logic cells in the database"
  }
  puts [format "  %-6s %8s %7s %10s" Vt cells share "area um2"]
  dict for {flavour figures} $flavours {
    lassign $figures count area
    puts [format "  %-6s %8d %6.1f%% %10.1f" $flavour $count [expr {100.0 * $count / $total}] $area]
  }
  if {[dict size $others] > 0} {
    puts "  cells of no known flavour: [lrange $others 0 9]"
  }
  set slvt [lindex [dict get $flavours SLVT] 0]
  set share [expr {100.0 * $slvt / $total}]
  list [expr {$share <= 20.0}] [format "SLVT %d of %d logic cells (%.1f%%), limit 20%%" $slvt $total $share]
}

# Check for barred cells
# These are the flow's dont-use patterns. SDF* and ICG* are on that list only to keep them out of
# repair; the scan swap and the clock gates place them on purpose.
check barred_cells {
  set barred {}
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} {
      if {[string match $pattern $name]} {
        dict incr barred $name
        break
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $barred]]
  set detail "$count instances of barred masters"
  if {$count > 0} {
    append detail " ([lrange $barred 0 7])"
  }
  list [expr {$count == 0}] $detail
}

puts "physical_layout: $failures checks failed"
if {$failures > 0} {
  exit 1
}
