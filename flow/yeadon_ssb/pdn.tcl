# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps where there is no lane, and M7 straps
# over the whole die as the top's supply pins. The lanes block M5 and M6, so
# those straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart and the DRC deck wants 45 nm,
# so the M6-M7 cuts get a wider pitch here and in the lane grid.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANE GRID
# The lanes' supply pins are their M6 straps, joined to the M7 straps above.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells ssb_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro, crossed by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
