# Top clock tree, with the partitions' clock pins fed apart and matched
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Spares
set spares [get_cells -quiet spare_*]
unset_dont_touch $spares
global_connect
foreach spare $spares {
  if {![string match SDFH* [get_property $spare ref_name]]} {
    set_dont_touch $spare
  }
}
set_wire_rc -clock -layer M5

# Partition clock pins off the tree
# The tree builder takes a partition as a macro sink and balances the top's
# flops against the insertion delay of its view. In the first try that put
# the top's flops at 950 ps against 750 ps inside the banks, and hold repair
# ran out of buffers (RSZ-0060). The partitions are fed from beside the clock
# pins instead, and the top's own tree is delayed to meet them.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} {
    continue
  }
  foreach name {clk ring_clk} {
    set pin [$inst findITerm $name]
    dict lappend partition_pins $name $pin
    $pin disconnect
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Root buffers and the partitions' branch beside the clock pins
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set location($port) [list $pin_x $pin_y]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $pin_x $pin_y
  }
  set branch [odb::dbInst_create $block $buffer_master ${port}_partition_buffer]
  $branch setLocation $pin_x $pin_y
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${port}_partitions]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [$bterm getNet]
  [$branch findITerm Y] connect $branch_net
  foreach pin [dict get $partition_pins $port] {
    $pin connect $branch_net
  }
}
global_connect
repair_clock_nets
detailed_placement

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Partitions' insertion delay, from their views: the middle of the earliest
# and the latest register at the slow corner
proc insertion_delay {block port} {
  set text [read [open $::env(FLOW_BUILD)/$block/${block}_slow.lib]]
  set start [string first "pin(\"$port\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 400}]] -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Pins that the clock does not reach have no arrival and are skipped.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Matching
# The top's own tree takes buffers ahead of its root until its registers'
# mean arrival meets the partitions' registers, as far as one buffer allows.
foreach port {clk ring_clk} {
  set blocks {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lappend blocks [[$inst getMaster] getName]
      lappend pins [get_pins [$inst getName]/$port]
    }
  }
  set inside 0.0
  foreach name $blocks {
    set inside [expr {$inside + [insertion_delay $name $port]}]
  }
  set partitions [expr {[mean_arrival $pins] + $inside / [llength $blocks]}]
  set registers [all_registers -clock $port -clock_pins]
  puts "cts: $port reaches [llength $pins] partition pins and [llength $registers] register clock pins"

  set bterm [$block findBTerm $port]
  for {set count 0} {$count < 40} {incr count} {
    set own [mean_arrival $registers]
    puts [format "cts: %s top registers %.1f ps, partitions %.1f ps, %d delay buffers" $port $own $partitions $count]
    if {$own >= $partitions - 12.0} {
      break
    }
    set delay [odb::dbInst_create $block $delay_master ${port}_top_delay_$count]
    $delay setLocation {*}$location($port)
    $delay setPlacementStatus PLACED
    # The net takes a name of its own: a cell and a net of one name cannot
    # both stand in the Verilog netlist (run 37's gate-level build stopped on
    # ring_clk_top_delay_0).
    set delay_net [odb::dbNet_create $block ${port}_top_delay_net_$count]
    $delay_net setSigType CLOCK
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] ne "${port}_partition_buffer"} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect [$bterm getNet]
    [$delay findITerm Y] connect $delay_net
    estimate_parasitics -placement
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_unrepaired_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_unrepaired_hold.rpt

# Repair at both corners
# The top's ungated registers spread over the whole die, so their tree is
# about 200 ps deeper at FF than the gated branches of the crossbar, and the
# scan links between the two miss hold by up to 200 ps. Hold repair ran out
# of buffers at the default fifth of the cells (RSZ-0060, 7,875 buffers), so
# it may add up to half.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 25 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 50

# Legalisation, and setup again
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -skip_last_gasp -skip_buffer_removal
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(ODB_OUT)
