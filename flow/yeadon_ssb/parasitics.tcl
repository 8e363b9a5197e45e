source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The top's clock routes on
# M4 to M7, so the tree step estimates them as M6. The taps are measured
# again on the global route (post_grt.tcl), which corrects what this
# estimate misses.
set_wire_rc -clock -layer M6
