# Deliberate test bug: a netlist copy with one scan chain cut short
read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set chain 5
set position 300

# Read the order of the chain
set order {}
set stream [open $::env(BREAK_CHAINS)]
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $chain} {
    lappend order [lindex $fields 2]
  }
}
close $stream
if {[llength $order] <= $position} {
  error "chain $chain has [llength $order] flops, none at position $position"
}

# Feed the flop from its predecessor's scan input, so the predecessor leaves the chain
set skipped [$block findInst [lindex $order [expr {$position - 1}]]]
set flop [$block findInst [lindex $order $position]]
set net [[$skipped findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $net
puts "chain $chain: [$flop getName] now reads [$net getName], [$skipped getName] is out of the chain"

write_verilog $::env(BREAK_TARGET)
