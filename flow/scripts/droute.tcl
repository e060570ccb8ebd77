# Detailed route on the global route's guides
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The order partition's router still held 2,127 violations after seven
# passes, where the first route had cleared them in five, and the next passes
# took half an hour each. For this first full pass every level stops after
# ten passes and keeps what is left.
detailed_route \
  -droute_end_iter 10 \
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
