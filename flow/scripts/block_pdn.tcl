# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# BLOCK GRID
# M1 and M2 rails, M5 straps over cells and macros, M6 straps as the
# block's supply pins. Signals stay at M5 and below.
define_pdn_grid -name {block} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {block} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {block} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {block} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {block} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {block} -layers {M1 M2}
add_pdn_connect -grid {block} -layers {M2 M5}
add_pdn_connect -grid {block} -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their 8.36 um width. At the
# block's 5.4 um pitch one or two straps of each net crossed a macro, and in
# run L4 the queue macros' pins stood 5 mV below the grid around them (1.18%
# of drop against 1%). Over the macros the M5 straps have twice that density,
# so twice the vias feed each bar; the block's M6 straps join them.
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
