# Top hold repair on the global route's parasitics, ahead of the detailed route
# The tree stage repairs hold on placement estimates, and the global route
# then read -53.5 ps at FF (run 328), which the hold ECO on the routed
# database took up with 2,499 cells and a route of every signal net again
# (122.7 minutes). Repair on the global route's own parasitics, with the
# incremental global route recomputing each net that the resizer touched,
# had not ended its first pass after 30 minutes (run 155). Here the route is
# made again as in the global route stage, its parasitics are estimated once,
# and the resizer then estimates only the nets that it changes, from
# placement, so that the other nets keep the route's parasitics. Late port
# registers take new clock buffers first. The incremental route takes the
# new cells' nets up at the end.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Margins: hold at FF over which the repair stops, and the setup at SS that a
# hold cell must leave
set hold_margin_ps 10
set hold_setup_margin_ps 0
set hold_buffer_percent 30

# The route as in the global route stage (flow/acs/groute.tcl)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
pin_access
global_route -congestion_report_file $report_dir/hold_congestion_before.rpt
estimate_parasitics -global_routing

# First session: late port registers under buffers of their own
# (flow/acs/late_ports.tcl), on the route's parasitics. The repair follows
# in a session of its own on the changed database, since the estimator
# refused a repair after netlist changes in the same session, even with the
# parasitics estimated again (EST-0104, runs 353 and 356).
if {![info exists ::env(HOLD_REPAIR)]} {
  puts "hold: on the global route's parasitics"
  report_worst_slack -max
  report_worst_slack -min
  source $::env(FLOW_DIR)/acs/late_ports.tcl
  set late_port_nets [late_port_groups clk_port]
  puts "hold: [dict size $late_port_nets] clock nets changed for late port registers"
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
  global_connect
  set ports_db [file rootname $::env(ODB_OUT)]_ports.odb
  write_db $ports_db
  set ::env(HOLD_REPAIR) 1
  set ::env(ODB_IN) $ports_db
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/acs/hold.tcl >@ stdout 2>@ stderr
  exit
}

# Second session: the repair
puts "hold: repair on the global route's parasitics"
report_worst_slack -max
report_worst_slack -min
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_unrepaired.rpt

# The resizer estimates the nets that it changes from placement from here on;
# the others keep the route's parasitics (the repair's first reading on the
# order partition's global route equals the route's own, -3.889 ps, run 350).
est::set_parasitics_src placement
report_worst_slack -min

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
global_route -start_incremental -allow_congestion
# The resizer stops with an error (RSZ-0060) when it reaches its share of
# buffers; what it added stands, and the stage goes on.
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $hold_setup_margin_ps \
    -max_buffer_percent $hold_buffer_percent} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold: the repair reached its share of buffers ($hold_buffer_percent%)"
}
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
puts "hold: [llength $new_names] new cells"
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/hold_congestion.rpt -verbose

# The result on the route's parasitics
estimate_parasitics -global_routing
report_clock_skew -setup > $report_dir/hold_skew.rpt
report_clock_skew -hold >> $report_dir/hold_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/hold_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(ODB_OUT)
