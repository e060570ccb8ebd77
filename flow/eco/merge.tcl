# The ECO database from its DEF, with the new routes spliced in
source $::env(FLOW_DIR)/eco/lefs.tcl
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
