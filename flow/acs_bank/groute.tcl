# Bank global route, which may end congested
set ::clock_tree_built 1

# The SDC is read once the route's parasitics are in
# The SDC counts each port budget from the register nearest the mean clock
# arrival, chosen as the SDC is read. open.tcl reads it before any wire is
# estimated, and on run 100's routed bank the register that it chose
# (spare_24_9, 345.1 ps at SS) stood 23.5 ps before the one that sign-off
# chose on the extracted wires (u_release.u_beats.g_entry[1].data[278],
# 368.6 ps; run 109). The flow thus read the input ports' setup 23 ps more
# kindly than sign-off and their hold at FF about 30 ps more harshly, and
# buffered rpl_slot's inputs for hold until they missed setup by 7.8 ps.
# Here open.tcl reads the clocks alone, so that the router still knows the
# clock nets, and the bank's SDC follows the global route's parasitics.
set flow_sdc $::env(SDC)
set ::env(SDC) [file join $::env(FLOW_BUILD) $::env(LEVEL) groute_clocks.sdc]
set clocks_sdc [open $::env(SDC) w]
foreach line [split [exec cat $flow_sdc] "\n"] {
  if {[string match create_clock* $line]} {
    puts $clocks_sdc $line
  }
}
puts $clocks_sdc {set_propagated_clock [all_clocks]}
close $clocks_sdc
source $::env(FLOW_DIR)/scripts/open.tcl
set ::env(SDC) $flow_sdc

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

# Memory clock pins on buffers of their own
# The tree stage joins each memory's clock pin to the leaf of the nearest
# flop (flow/scripts/cts.tcl), but a memory clock pin loads 25 fF in the
# kit's views, more than the ten flops of a leaf together. On the leaf that
# took the tag regfile's two pins the flops' clock pins saw 83.7 ps at TT,
# and line RAM 2's own pin 68.0 ps, against sign-off's 60 ps (run 109). Each
# memory clock pin now takes a buffer of its own beside it, fed from the
# net that feeds its leaf's buffer, so that it keeps about the insertion
# delay of the flops around it.
set memory_clock_buffer BUFx12_ASAP7_75t_L
set memory_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set leaf [$pin getNet]
    if {![string match *clk [[$pin getMTerm] getName]] || $leaf eq "NULL"} {
      continue
    }
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      error "groute: [$inst getName]/[[$pin getMTerm] getName] is not on a buffered leaf"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    # Beside the pin, outside the macro's halo
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set outward [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? 1 : -1}]
    set location [list [expr {$pin_x + $outward * ($macro_halo + 1.0)}] $pin_y]
    set name memclk_buf_$memory_buffers
    set sta_pin [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
    insert_buffer -buffer_cell $memory_clock_buffer -net [get_nets [$leaf getName]] \
      -load_pins $sta_pin -location $location -buffer_name $name -net_name memclk_net_$memory_buffers
    # insert_buffer makes the names unique, so the buffer is found from the pin.
    set net [$pin getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [$net getName] eq [$leaf getName]} {
      error "groute: no buffer was put on [$inst getName]/[[$pin getMTerm] getName]"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $parent
    $net setSigType CLOCK
    puts "groute: [$inst getName]/[[$pin getMTerm] getName] on [$buffer getName] at $location, fed from [$parent getName]"
    incr memory_buffers
  }
}
detailed_placement
check_placement -verbose

# Route
# The bank still overflowed after 100 extra passes (80 minutes) with 15%
# held back, so its route stops after ten and may end congested, and the
# detailed router takes what is left.
pin_access
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $::env(SDC)
puts "groute: port budgets from [get_full_name [lindex [at_mean_arrival clk] 3]] (clk)"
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

# Hold again on the rerouted nets
# The incremental route took hold at FF from +5.0 ps after the repair to
# -1.9 ps (run 100), so hold is repaired once more on its wires.
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_hold.rpt -verbose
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
