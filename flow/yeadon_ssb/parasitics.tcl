source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's clock routes on
# M4 and above, so the tree is sized with the M5 values instead.
set_wire_rc -clock -layer M5
