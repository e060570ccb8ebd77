# Global route, with setup and hold repaired on its parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Layers
# The clock stays on M4 and above, where the tree was estimated. With 25%
# of each layer held back, the order partition's hold buffers beside its
# north pins left 398 overflows after 50 extra passes, so 15% is held back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# Route
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair and reroute what moved
# Run 22 lost 30 ps of setup from global to detailed route and left 10 pins
# 13% over the slew limit, so slew is repaired here with a margin. A full
# setup repair on these parasitics took 50 minutes in the order partition,
# and the cells that it grew then overflowed the incremental route at the
# north pins (GRT-0232), so setup is repaired only on the worst fifth of the
# failing endpoints, and the incremental route may end congested for the
# detailed router to clear.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal -repair_tns 20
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
