# TAPS AND ENDCAPS
# Row pieces under 5 um wide are removed: the channels between the lanes and
# the strips beside the outer lanes stay plain, while the 6 um rows between
# the pin edges of a halo pair are kept for the window logic.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5.0
