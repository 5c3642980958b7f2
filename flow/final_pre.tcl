# Final report set-up

source [file join [file dirname [info script]] set_rc.tcl]

# Take out any partial SRAM stack that global routing left
source [file join [file dirname [info script]] grid_cleanup.tcl]
