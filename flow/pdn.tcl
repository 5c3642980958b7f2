# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails on M1 and M2 and the straps on M9, which carry the block pins. Nothing runs on
# M3 to M7 but the via stacks. A strap of each net every 2.7 um puts three straps of each net
# across the register file, which draws the most current per um2.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.55 -pitch 2.7 -offset 1.0

# Stack one column of vias from M9 to each rail. A 0.144 um cut pitch is an odd multiple of
# the M5 pitch, so no M5 pad is an even multiple of its minimum width (M5.W.3).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.144 -max_columns 1

# Join the SRAM pins on M4 to the M9 straps that cross them. The generated V5 rule allows one
# cut only, so the kit's fixed vias are arrayed instead. Four columns keep the M5 pads at
# 478 nm, under the 480 nm limit, and the M7 pads at 464 nm, under 640 nm.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.144 -max_columns 4 -max_rows 1 \
  -fixed_vias {VIA56}
