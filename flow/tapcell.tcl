# Taps and end caps

# Cut the rows around macros and tap every row
# Row pieces under 16 um beside a macro would get no tap, so they are dropped rather than kept short.
# A tap every 25 um leaves each cell well within the kit's 30 um reach.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 16
