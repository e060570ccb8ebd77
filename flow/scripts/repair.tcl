# Electrical and setup repair after global placement
source $::env(FLOW_DIR)/scripts/open.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

# A buffer at every port, so that a pin's wire never loads the flop behind it
buffer_ports -inputs -outputs
repair_design
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
report_worst_slack -max
report_tns
global_connect
write_db $::env(ODB_OUT)
