# SRAM clock pins before the tree

# Take the SRAM clock pins off the clock net, so that the tree builder does not give the SRAMs a
# tree of their own that runs early against the flops. They go back on the register tree after.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
