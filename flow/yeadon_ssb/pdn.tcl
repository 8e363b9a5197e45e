# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps where there is no lane, and M7 straps
# over the whole die. The lanes block M5 and M6, so those straps stop at their
# edges. An M8 and M9 mesh spreads the bump current over the die, and its M9
# straps are the top's supply pins, which the bumps land on. Signals stay at
# M7 and below, so the mesh takes no routing track.
# The M5 straps stand at 5.4 um, since cells between two straps hang on the
# thin M1 and M2 rails. At 10.8 um the clock buffers in the channels between
# SRAMs read 13.6 mV on T13 with the mesh and the SRAM straps in.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.9 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart and the DRC deck wants 45 nm,
# so the M6-M7 cuts get a wider pitch here and in the lane grid. The V7 and
# V8 pitches give 46 nm and 74 nm between cuts (deck: 45 nm and 57 nm).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# The lanes' supply pins are their M6 straps, joined to the M7 straps above.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells ssb_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro. With one or two M5
# straps of each net over an SRAM, run T13 with the mesh read up to 16.4 mV at
# the SRAMs, even fed on every M9 strap. Over the SRAMs the M5 straps stand at
# 2.7 um, as over the lane's macros, and keep 1.3 um clear of the pin edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
