# Timing-driven global placement
source $::env(FLOW_DIR)/scripts/open.tcl

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(ODB_OUT)
