# Well taps and end caps

# Rows stop 2 um short of every macro. The tap master also caps the row ends,
# so every row piece, the 14 um rows in the SRAM channels too, gets a tap at
# each end as well as every 25 um in a checkerboard.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
