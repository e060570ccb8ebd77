# Hold repair on the routed database, as an ECO
# The routed parasitics are extracted, the resizer adds hold buffers where the
# fast corner misses, and only the nets that the new buffers split are
# routed again. Every cell that stood before is locked while the new ones
# are legalised, so no other wire loses its pins.
#
# Not in any level's flow yet. Its trial on the top's routed database of run
# 35 (run 43 in runs/12_clock_branches.rst) took hold at FF from -153.9 ps
# (899 endpoints) to -21.9 ps with 2,064 new cells, but the detailed route
# that follows took up the whole design again: 1.5 million violations at 30%
# of its first pass, 25 GB, and it was stopped.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

# scan_en from the mean clock arrival, as in the clock tree stage
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]

# Margin of the repair, and the router's passes over what the new buffers
# disturb
set eco_hold_margin 5
set eco_droute_passes 10

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Fillers, if the database has them, go and come back in the final stage.
remove_fillers

# Routed parasitics
set eco_spef [file rootname $::env(ODB_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
read_spef $eco_spef
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_unrepaired_hold.rpt
report_worst_slack -min

# What stands before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement

# The new cells' nets lose their wires and are routed again.
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $new_cells] new cells, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

detailed_route \
  -droute_end_iter $eco_droute_passes \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
report_design_area
write_db $::env(ODB_OUT)
