# Detailed route of the order partition on the global route's guides
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# Ten passes left 128 violations in the corner by bank 3's list channel pins
# (run 241), falling by a quarter or more a pass, and two more rounds on the
# routed wires did not clear them (runs 242 and 243). The partition takes
# twenty passes.
detailed_route \
  -droute_end_iter 20 \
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
