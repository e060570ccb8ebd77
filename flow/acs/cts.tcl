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

# Channel rows
# The channels' rows stay free of logic through placement (flow/acs/macros.tcl)
# and take buffers from here on. The tree's branch points over the partition
# row land in them: with the rows still blocked, nine of them could not be
# legalised (DPL-0036, trial run 77).
set row_box [[$block findInst u_bank0] getBBox]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    odb::dbBlockage_destroy $blockage
  }
}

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

# Strips
# The top's registers stand in the north and south strips. One tree over
# both ran its trunk from the west pin into the north strip, east along it,
# over the row on M7 and back west along the south strip: in run 39 a south
# register took 701 ps at FF through ten buffers, and the trunk's nets
# carried 30% more wire at global route than the tree stage had estimated.
# Each strip now gets a tree of its own under a buffer at the middle of its
# sinks, and the west strip's few sinks join the nearer strip. The builder
# balances the two like branches behind clock gates. In trial run 44, hold at
# FF before repair at global route was -79.5 ps against -173.8 ps, and setup
# on paths other than scan_en -264.1 ps against -343.8 ps.
set row_low 1000000000
set row_high -1000000000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
    set row_high [expr {max($row_high, [[$inst getBBox] yMax])}]
  }
}
set strip_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach port {clk ring_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set members [dict create north {} south {}]
  foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set strip [expr {$y >= ($row_low + $row_high) / 2 ? "north" : "south"}]
    dict lappend members $strip $iterm
  }
  foreach strip {north south} {
    set loads [dict get $members $strip]
    puts "cts: $port has [llength $loads] sinks in the $strip strip"
    if {![llength $loads]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap [odb::dbInst_create $block $strip_master ${port}_strip_${strip}]
    $tap setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${port}_strip_${strip}_net]
    $tap_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $port_net
    [$tap findITerm Y] connect $tap_net
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Root buffers beside the clock pins, and the partitions' branch
# In run 35 one buffer at the west pin drove all five partition clock pins
# along the row's south edge. Repair buffered that net as a chain, and at FF
# the pins' arrivals spread from 103 ps (u_bank0) to 381 ps (u_bank3) on the
# routed parasitics, which made most of the top's hold misses between the
# partitions and the top. The branch is now a tree in the south strip, where
# each net runs straight: a buffer below the pin at the strip's west end, a
# root under the middle of the row, and one buffer under each group of
# partitions. The groups are then matched by delay buffers ahead of their
# own buffer.
set partition_groups {{u_bank0 u_bank1} {u_order} {u_bank2 u_bank3}}
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A delay buffer at the location given, between a buffer's input and its net
proc delay_ahead {inst name x y} {
  set input [$inst findITerm A]
  set old_net [$input getNet]
  set delay [new_buffer $name $::delay_master $x $y]
  set net [new_clock_net ${name}_net]
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $old_net
  [$delay findITerm Y] connect $net
  return $delay
}

set row_bottom 1000000000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set strip_y [expr {$row_bottom - 3 * $dbu}]

foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  set location($port) [list $pin_x $pin_y]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $pin_x $pin_y
  }
  set branch [new_buffer ${port}_partition_buffer $buffer_master $pin_x $pin_y]
  set branch_net [new_clock_net ${port}_partitions]
  [$branch findITerm A] connect [$bterm getNet]
  [$branch findITerm Y] connect $branch_net

  set corner [new_buffer ${port}_partition_corner $buffer_master $pin_x $strip_y]
  [$corner findITerm A] connect $branch_net
  set corner_net [new_clock_net ${port}_partition_corner_net]
  [$corner findITerm Y] connect $corner_net

  set all_x {}
  foreach pin [dict get $partition_pins $port] {
    set pin_box [$pin getBBox]
    lappend all_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set root_x [expr {round([tcl::mathop::+ {*}$all_x] / double([llength $all_x]))}]
  set root [new_buffer ${port}_partition_root $buffer_master $root_x $strip_y]
  set partition_root($port) $root
  [$root findITerm A] connect $corner_net
  set root_net [new_clock_net ${port}_partition_root_net]
  [$root findITerm Y] connect $root_net

  set index 0
  foreach group $partition_groups {
    set group_pins {}
    set group_x {}
    foreach pin [dict get $partition_pins $port] {
      if {[[$pin getInst] getName] in $group} {
        lappend group_pins $pin
        set pin_box [$pin getBBox]
        lappend group_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    if {[llength $group_pins] != [llength $group]} {
      error "cts: $port reaches [llength $group_pins] pins of the group $group"
    }
    set x [expr {round([tcl::mathop::+ {*}$group_x] / double([llength $group_x]))}]
    set buffer [new_buffer ${port}_partition_group_$index $buffer_master $x $strip_y]
    [$buffer findITerm A] connect $root_net
    set group_net [new_clock_net ${port}_partition_group_net_$index]
    [$buffer findITerm Y] connect $group_net
    foreach pin $group_pins {
      $pin connect $group_net
    }
    dict set group_buffer $port $index $buffer
    dict set group_location $port $index [list $x $strip_y]
    incr index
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

# Partitions' insertion delay, from their views at one corner: the middle of
# the earliest and the latest register
proc insertion_delay {block port corner} {
  set text [read [open $::env(FLOW_BUILD)/$block/${block}_$corner.lib]]
  set start [string first "pin(\"$port\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 400}]] -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The late arrival is the slow corner's and the early one the fast corner's.
# Pins that the clock does not reach have no arrival and are skipped.
proc mean_arrival {pins corner} {
  set kind [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $kind]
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

# Mean arrival plus insertion delay of a list of partition instances
proc partition_arrival {instances port corner} {
  set total 0.0
  foreach name $instances {
    set inst [$::block findInst $name]
    set pin [get_pins $name/$port]
    set total [expr {$total + [mean_arrival $pin $corner] + [insertion_delay [[$inst getMaster] getName] $port $corner]}]
  }
  return [expr {$total / [llength $instances]}]
}

# Undo a delay buffer that made the match worse
proc remove_delay {delay} {
  set input_net [[$delay findITerm A] getNet]
  set output_net [[$delay findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $delay} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# Matching at both corners
# The partitions' trees and the top's strips scale differently from SS to
# FF: in run 45, matched at SS alone, the partitions took their clock later
# than the top's registers at FF and hold missed by 119.4 ps on 541
# endpoints. Each step adds a delay buffer on the early side and is kept only
# if it lowers the worse corner's mismatch. First the partition groups, then
# the top's registers against the partitions.
foreach port {clk ring_clk} {
  for {set count 0} {$count < 40} {incr count} {
    set arrivals {}
    set index 0
    foreach group $partition_groups {
      set slow [partition_arrival $group $port slow]
      set fast [partition_arrival $group $port fast]
      lappend arrivals [list $index $slow $fast [expr {$slow + $fast}]]
      incr index
    }
    puts "cts: $port partition groups at SS and FF [join [lmap entry $arrivals {format "%.1f/%.1f" [lindex $entry 1] [lindex $entry 2]}] " "]"
    set early [lindex [lsort -real -index 3 $arrivals] 0]
    set gap_slow [expr {[tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]] - [lindex $early 1]}]
    set gap_fast [expr {[tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]] - [lindex $early 2]}]
    if {max($gap_slow, $gap_fast) <= 12.0 || min($gap_slow, $gap_fast) <= 0.0} {
      break
    }
    set group [lindex $early 0]
    set delay [delay_ahead [dict get $group_buffer $port $group] ${port}_partition_delay_${group}_$count \
      {*}[dict get $group_location $port $group]]
    estimate_parasitics -placement
    set after_slow [partition_arrival [lindex $partition_groups $group] $port slow]
    set after_fast [partition_arrival [lindex $partition_groups $group] $port fast]
    set late_slow [expr {[lindex $early 1] + $gap_slow}]
    set late_fast [expr {[lindex $early 2] + $gap_fast}]
    if {max(abs($late_slow - $after_slow), abs($late_fast - $after_fast)) >= max($gap_slow, $gap_fast)} {
      remove_delay $delay
      estimate_parasitics -placement
      break
    }
  }

  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lappend instances [$inst getName]
    }
  }
  set registers [all_registers -clock $port -clock_pins]
  puts "cts: $port reaches [llength $instances] partition pins and [llength $registers] register clock pins"

  set bterm [$block findBTerm $port]
  set worst ""
  set last_delay ""
  for {set count 0} {$count < 40} {incr count} {
    set mismatch_slow [expr {[mean_arrival $registers slow] - [partition_arrival $instances $port slow]}]
    set mismatch_fast [expr {[mean_arrival $registers fast] - [partition_arrival $instances $port fast]}]
    set now [expr {max(abs($mismatch_slow), abs($mismatch_fast))}]
    puts [format "cts: %s top registers less partitions %.1f ps at SS, %.1f ps at FF, %d delay buffers" \
      $port $mismatch_slow $mismatch_fast $count]
    if {$worst ne "" && $now >= $worst} {
      remove_delay $last_delay
      estimate_parasitics -placement
      puts "cts: $port last delay buffer removed, it made the worse corner $now ps against $worst"
      break
    }
    if {$now <= 12.0} {
      break
    }
    set worst $now
    if {$mismatch_slow + $mismatch_fast > 0} {
      set last_delay [delay_ahead $partition_root($port) ${port}_partition_delay_root_$count \
        {*}[lrange [$partition_root($port) getLocation] 0 1]]
      estimate_parasitics -placement
      continue
    }
    set delay [new_buffer ${port}_top_delay_$count $delay_master {*}$location($port)]
    # The net takes a name of its own: a cell and a net of one name cannot
    # both stand in the Verilog netlist (run 37's gate-level build stopped on
    # ring_clk_top_delay_0).
    set delay_net [new_clock_net ${port}_top_delay_net_$count]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] ne "${port}_partition_buffer"} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect [$bterm getNet]
    [$delay findITerm Y] connect $delay_net
    set last_delay $delay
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
