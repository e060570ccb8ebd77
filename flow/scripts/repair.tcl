# Electrical repair after global placement
source $::env(FLOW_DIR)/scripts/open.tcl

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_full_name [get_lib_pins */TIELOx1_ASAP7_75t_L/L]]
repair_tie_fanout -separation 2 [get_full_name [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]]

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(ODB_OUT)
