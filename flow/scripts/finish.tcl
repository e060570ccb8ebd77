# Filler cells, the final database and DEF, and the routed timing from extracted parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Fill
# Only plain fillers go in, because decap cells placed after routing can
# break spacing to the wires above them. Each gap takes the threshold
# flavour of its neighbours, so every flavour is offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Supplies, spares included
set spares [get_cells -quiet spare_*]
unset_dont_touch $spares
global_connect
foreach spare $spares {
  if {![string match SDFH* [get_property $spare ref_name]]} {
    set_dont_touch $spare
  }
}

# Final views
# Extraction drops the router's patches, so the database and DEF are written first.
set final [file rootname $::env(ODB_OUT)]
write_db $::env(ODB_OUT)
write_def $final.def

# Routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
report_clock_skew -setup > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
