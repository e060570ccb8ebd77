# Top global route, with repair of slew, capacitance, hold and setup
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Layers as in the partitions' global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# Route
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_unrepaired_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_unrepaired_hold.rpt

# Repair
# A slew margin of 30%, as in the clock tree stage: with 15%, scan links
# between the strips reached 410.1 ps against 320 on the routed wires (run 150).
repair_design -slew_margin 30 -cap_margin 10

# Setup on the route's wires. The tree stage repaired setup on placement
# estimates only, and the paths across the partition row grew by up to 250 ps
# at global route (run 119).
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -repair_tns 20
report_worst_slack -min

# Hold is repaired in the tree stage and on this route's parasitics in a
# stage of its own (flow/acs/hold.tcl), not here: with the incremental route
# recomputing each touched net, the repair's first pass had not ended after
# 30 minutes (run 155).
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt -verbose
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_skew -setup > $report_dir/groute_skew.rpt
report_clock_skew -hold >> $report_dir/groute_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(ODB_OUT)
