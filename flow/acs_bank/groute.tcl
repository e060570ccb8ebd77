# Bank global route, which may end congested
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

# scan_en from the mean clock arrival, as in the clock tree stage
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Layers
# The clock stays on M4 and above, where the tree was estimated. With 25%
# of each layer held back, the order partition's hold buffers beside its
# north pins left 398 overflows after 50 extra passes, so 15% is held back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# North band
# The north band carries a vertical wire for each of its 1,032 pins and for
# each port flop's data from the logic below, and with 15% of M3 and M5 held
# back its lower edge overflowed by 3,029 (run 66). The band keeps all of its
# vertical tracks, and the rest of the core keeps the 15% back. A region's
# adjustment only adds to the layer's, so the layers are opened and the
# region below the band is held back.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set below_band [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_bottom / double($dbu)}]]
foreach layer {M3 M5} {
  set_global_routing_layer_adjustment $layer 0.0
  set_global_routing_region_adjustment $below_band -layer $layer -adjustment 0.15
}

# Route
# The bank still overflowed after 100 extra passes (80 minutes) with 15%
# held back, so its route stops after ten and may end congested, and the
# detailed router takes what is left.
pin_access
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/congestion.rpt -verbose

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
