# The ECO database from its DEF, with the new routes spliced in
source $::env(FLOW_DIR)/eco/lefs.tcl
read_def $::env(DEF_IN)

# DEF carries no supply rules, and without them the final stage's fill was
# left on no supply net (174,756 pins in the first ECO sign-off run).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(ODB_OUT)
