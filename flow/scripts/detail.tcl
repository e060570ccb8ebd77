# Detailed placement, setup repair of what legalisation moved, and the placed timing at the slow corner
source $::env(FLOW_DIR)/scripts/open.tcl

# The port cells fill the rows along the edges, so legalisation may have to
# move a cell further than its default window of 27 um allows. The window is
# in microns, so this lifts the limit.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 1
report_worst_slack -max
report_tns
report_design_area
global_connect
write_db $::env(ODB_OUT)
