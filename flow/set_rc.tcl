# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets as M5 wires, where the tree is routed, in place of the platform's average.
set_wire_rc -clock -layer M5

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out. Only the
# grid runs there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
