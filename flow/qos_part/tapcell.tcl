# Rows are cut around every macro and its halo. A piece shorter than QOS_ROW_MIN would get no
# tap, so it is removed and the floorplan keeps such gaps closed.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(QOS_MACRO_HALO) \
  -halo_width_y $::env(QOS_MACRO_HALO) \
  -row_min_width $::env(QOS_ROW_MIN)
