# Routes the nets of an ECO alone, every other net held as special wiring
source $::env(FLOW_DIR)/eco/lefs.tcl
read_def $::env(DEF_IN)

set report_dir $::env(FLOW_BUILD)/$::env(LEVEL)/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# The held nets' own markers stay, so the passes are bounded as in the base's route.
detailed_route \
  -droute_end_iter 10 \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_def $::env(DEF_OUT)
