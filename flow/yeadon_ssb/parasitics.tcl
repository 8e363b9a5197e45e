source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The tree's nets above the registers are routed at double width and spacing
# on M4 to M7 (post_cts.tcl), so clock wires are estimated as M6 at double
# width, not at the platform's 51 ohm/um. Estimated as M5, the lane trunk came
# 70 ps earlier at global route than in the tree step, and the top's
# registers 7 ps earlier (trial T9y), which left the lanes early.
set_wire_rc -clock -resistance 0.0059 -capacitance 0.20
