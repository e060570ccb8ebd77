# Timing view of a partition's clock tree database, for the top's own route
# stages. One corner a session, from an SDC without set_driving_cell.
set ::timing_model_views 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set view_dir $::env(FLOW_BUILD)/$level/cts_views
file mkdir $view_dir
estimate_parasitics -placement
write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level $view_dir/${level}_$::env(VIEW).lib
