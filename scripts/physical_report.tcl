# Physical report over every corner and mode

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PHYSICAL_ODB)]} {
  set ::env(PHYSICAL_ODB) $root/build/flow/results/asap7/tx_dpd/base/6_final.odb
}
set ::env(PHYSICAL_ODB) [file normalize $::env(PHYSICAL_ODB)]
if {[info exists ::env(PHYSICAL_SPEF)] && $::env(PHYSICAL_SPEF) ne ""} {
  set ::env(PHYSICAL_SPEF) [file normalize $::env(PHYSICAL_SPEF)]
}
set out_dir [file normalize [expr {[info exists ::env(PHYSICAL_OUT)] ? $::env(PHYSICAL_OUT) : "$root/build/physrep"}]]
set corners [expr {[info exists ::env(PHYSICAL_CORNERS)] ? $::env(PHYSICAL_CORNERS) : {SS TT FF}}]
set modes [expr {[info exists ::env(PHYSICAL_MODES)] ? $::env(PHYSICAL_MODES) : {func shift}}]
set jobs [expr {[info exists ::env(PHYSICAL_JOBS)] ? $::env(PHYSICAL_JOBS) : 2}]
file mkdir $out_dir

# List the sessions with the checks each must report
set sessions [list [list layout physical_layout.tcl {} {die_outline utilization vt_mix}]]
foreach corner $corners {
  foreach mode $modes {
    set names [list "clock_skew $corner $mode core_clk" "clock_skew $corner $mode fabric_clk"]
    if {$corner eq "TT"} {
      lappend names "clock_slew $corner $mode"
    } else {
      lappend names "valid_bank $corner $mode"
    }
    lappend sessions [list ${corner}_$mode physical_clock.tcl [list PHYSICAL_CORNER $corner PHYSICAL_MODE $mode] $names]
  }
}

set results {}
set next 0
set running 0
set started [clock seconds]
puts "physical_report: $::env(PHYSICAL_ODB)"
puts "physical_report: parasitics [expr {[info exists ::env(PHYSICAL_SPEF)] && $::env(PHYSICAL_SPEF) ne {} ? $::env(PHYSICAL_SPEF) : {estimated from placement}}]"
puts "physical_report: constraints in [expr {[info exists ::env(PHYSICAL_CONSTRAINTS)] ? [file normalize $::env(PHYSICAL_CONSTRAINTS)] : "$root/constraints"}]"
puts "physical_report: [llength $sessions] sessions, $jobs at a time, logs in $out_dir"

# Start the next session, one openroad on one thread each
proc start_next {} {
  set index $::next
  incr ::next
  lassign [lindex $::sessions $index] label script settings names
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set ::env(OMP_NUM_THREADS) 1
  set log [open $::out_dir/$label.log w]
  set channel [open "|openroad -no_splash -exit -threads 1 $::root/scripts/$script 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list collect $index $channel $log [clock seconds]]
  incr ::running
  puts "physical_report: $label started"
}

# Copy a session's output to its log and keep its verdicts
proc collect {index channel log begun} {
  lassign [lindex $::sessions $index] label script settings names
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[regexp {^check (.+?) +(PASS|FAIL)  (.*)$} $line -> name outcome detail]} {
      dict set ::results $label $name [list $outcome $detail]
      puts $line
    } elseif {[regexp {^  } $line]} {
      puts $line
    }
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : "error: $message"}]
  }
  close $log
  foreach name $names {
    if {![dict exists $::results $label $name]} {
      dict set ::results $label $name [list FAIL "no verdict from the session (exit $status), see $::out_dir/$label.log"]
      puts [format "check %-30s FAIL  no verdict from the session" $name]
    }
  }
  puts "physical_report: $label finished in [expr {[clock seconds] - $begun}] s, exit $status"

  # Count a session that fails with every verdict passing as a failure of its own
  set outcomes [lmap name $names {lindex [dict get $::results $label $name] 0}]
  if {$status != 0 && "FAIL" ni $outcomes} {
    dict set ::results $label "session $label" [list FAIL "exit $status with every check passing"]
    puts [format "check %-30s FAIL  exit %s with every check passing" "session $label" $status]
  }
  incr ::running -1
  if {$::next < [llength $::sessions]} {
    start_next
  } elseif {$::running == 0} {
    set ::finished 1
  }
}

while {$next < [llength $sessions] && $running < $jobs} {
  start_next
}
vwait finished

# Summarize
set total 0
set failed 0
puts "\nPhysical report"
foreach session $sessions {
  set label [lindex $session 0]
  dict for {name verdict} [dict get $results $label] {
    lassign $verdict outcome detail
    incr total
    if {$outcome eq "FAIL"} {
      incr failed
      puts [format "  %-34s FAIL  %s" $name $detail]
    } else {
      puts [format "  %-34s PASS" $name]
    }
  }
}
puts "physical_report: [expr {[clock seconds] - $started}] s for $total checks"
puts "physical_report: [expr {$total - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
