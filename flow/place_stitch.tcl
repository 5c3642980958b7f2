# Scan stitching by location

set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  # The pins are placed in the floorplan, so the flow skips its first global placement. Place
  # the cells here, so that the chains can be ordered by location.
  global_placement -skip_io -density [place_density_with_lb_addon]
  source $scan_stitch
} else {
  puts "No scan stitch script yet: chains stay open"
}
