# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets as M5 wires, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# Give the supply mesh its resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
