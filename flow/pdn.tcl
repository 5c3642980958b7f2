# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails on M1 and M2 and the straps on M9, which carry the block pins. Nothing runs on
# M3 to M7 but the via stacks. A strap of each net every 5.4 um crosses every pin channel and
# the register file.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 1.0

# Stack vias from M9 to the rails. The cut pitch keeps V6 and V8 at the deck's spacing, and two
# columns keep each stack narrow for the signal tracks on M3 to M7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.12 -max_columns 2

# Join the SRAM pins on M4 to the M9 straps that cross them. The M8 straps are laid after pdngen
# (flow/pdn_post.tcl).
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.12
