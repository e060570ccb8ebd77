# Bank detailed route, stopped after two passes
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The bank's global route ends with 208,924 overflows (run 29). Its first
# pass took 96 minutes on four threads and left 459,072 violations, and the
# second (-droute_end_iter 1 stops after passes 0 and 1) another 121 minutes
# and 559,723 (run 32). For this first full pass the database keeps whatever
# violations are left.
detailed_route \
  -droute_end_iter 1 \
  -output_drc $report_dir/droute_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The kit has no antenna rules, so this reports nothing unless a LEF adds some.
check_antennas -report_file $report_dir/droute_antennas.rpt
if {![design_is_routed]} {
  error "droute: unrouted nets remain"
}
report_design_area
write_db $::env(ODB_OUT)
