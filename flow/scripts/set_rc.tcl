source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets
# The tree routes on M4 and M5, so its wires are estimated at M5's values
# rather than the platform's average.
set_wire_rc -clock -layer M5
