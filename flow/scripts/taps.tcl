# Rows cut around macros and keep-outs, then taps and end caps
source $::env(FLOW_DIR)/scripts/open.tcl

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

write_db $::env(ODB_OUT)
