# Deliberate test bug: a netlist copy in which some flops ignore their reset
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set pattern {u_host.state*}
if {[info exists ::env(BREAK_FLOPS)]} {
  set pattern $::env(BREAK_FLOPS)
}
set ::synchronizers {u_core_reset_sync.rst$_DFF_P_ u_fabric_reset_sync.rst$_DFF_P_}

# Find the output pin on a net or an instance
proc output_of {object} {
  if {$object eq "NULL"} {
    return ""
  }
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Count the inversions from a reset synchronizer through buffers and inverters, -1 if none
proc reset_inversions {net} {
  set inversions 0
  while {[set iterm [output_of $net]] ne ""} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[lsearch -exact $::synchronizers [$inst getName]] >= 0} {
      return $inversions
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

# Make one tie cell of each value
set ties {}
foreach {value cell pin} {1 TIEHIx1_ASAP7_75t_R H 0 TIELOx1_ASAP7_75t_R L} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master break_tie_$value]
  set net [odb::dbNet_create $block break_tie_${value}_net]
  [$inst findITerm $pin] connect $net
  dict set ties $value $net
}

# Search the cone of each flop's D input for the pins nearest to it that read a reset
# The synchronizer output is QN, the inverse of rst, so a pin behind an even number of inversions
# reads the inverse of rst and is held high to keep the reset inactive.
set broken 0
foreach flop [$block getInsts] {
  if {![string match $pattern [$flop getName]] || ![regexp {^SDF} [[$flop getMaster] getName]]} {
    continue
  }
  set level [list [$flop findITerm D]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $found] == 0} {incr depth} {
    set next {}
    foreach pin $level {
      set inversions [reset_inversions [$pin getNet]]
      if {$inversions >= 0} {
        lappend found [list $pin [expr {$inversions % 2 == 0 ? 1 : 0}]]
        continue
      }
      set iterm [output_of [$pin getNet]]
      if {$iterm eq "" || [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next $input
        }
      }
    }
    set level $next
  }
  if {[llength $found] == 0} {
    error "no reset found in the cone of [$flop getName]"
  }
  foreach item $found {
    lassign $item pin value
    set gate [$pin getInst]
    set loads ""
    if {$gate ne $flop} {
      set loads " (output fanout [expr {[llength [[[output_of $gate] getNet] getITerms]] - 1}])"
    }
    puts "[$flop getName]: [$gate getName] pin [[$pin getMTerm] getName] tied to $value$loads"
    $pin disconnect
    $pin connect [dict get $ties $value]
  }
  incr broken
}
if {$broken == 0} {
  error "no scan flop matches $pattern"
}
puts "$broken flops ignore their reset"

write_verilog $::env(BREAK_TARGET)
