# Views of a placed partition for the top: the LEF abstract, or Liberty at one corner.
# Each corner has a session of its own, because with several loaded the fast view
# takes the slow clock-to-output. The SDC leaves the clock drivers out for these views.
set ::timing_model_views 1
source $::env(FLOW_DIR)/scripts/open.tcl

estimate_parasitics -placement
set view_dir $::env(FLOW_BUILD)/$level
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level $view_dir/${level}_$::env(VIEW).lib
}
