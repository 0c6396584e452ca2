# TAPS
# Rows are cut 2 um around every macro, which is also the macros' keep-out for cells.
# Row ends take the tap cell as end cap, so short rows beside macros keep their taps.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo
