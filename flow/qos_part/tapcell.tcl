# Rows are cut around every macro. The x halo is wide, since it also keeps cells clear of the
# macros' pin edges, where the 500 or so M4 pins of a bank escape. A row piece shorter than
# QOS_ROW_MIN would get no tap, so it is removed, and the floorplan keeps such gaps closed.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(QOS_MACRO_HALO_X) \
  -halo_width_y $::env(QOS_MACRO_HALO_Y) \
  -row_min_width $::env(QOS_ROW_MIN)
