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
# and take repair buffers from here on. With the rows still blocked, nine of
# the old tree's branch points over the partition row could not be legalised
# (DPL-0036, trial run 77).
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

# Trunks
# Each clock runs on a trunk of our own from its west pin, down the west strip
# to the south strip and up to the north strip, then along the strip, with a
# buffer every 45 um. No clock wire crosses the partition row, where the top
# has only M7. In trial run 77 the tree builder took its trunk from the pin to
# a root over the row, and at global route a south register got its clock at
# 949.7 ps at FF, 201 ps of it on one wire buffer's net over the row.
set row_low 1000000000
set row_high -1000000000
set row_west 1000000000
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set box [$inst getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
    set row_west [expr {min($row_west, [$box xMin])}]
  }
}
set core_area [$block getCoreArea]
set south_y [expr {([$core_area yMin] + $row_low) / 2}]
set north_y [expr {($row_high + [$core_area yMax]) / 2}]
set partition_y [expr {$row_low - 3 * $dbu}]
set stop_length [expr {45 * $dbu}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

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

proc add_buffer {name master x y input_net} {
  set inst [new_buffer $name $master $x $y]
  set net [new_clock_net ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers along a straight run, one at least, the last at its end
proc run {name input_net x0 y0 x1 y1} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::stop_length)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {round($x0 + ($x1 - $x0) * $i / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
    set net [add_buffer ${name}_$i $::trunk_master $x $y $net]
  }
  return $net
}

proc driver {net} {
  return [[$net getFirstOutput] getInst]
}

proc listed {lists key} {
  if {[dict exists $lists $key]} {
    return [dict get $lists $key]
  }
  return {}
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Trunks, partition branches and taps
# The partitions' branch leaves the south trunk at a root under the middle of
# the row, and a leg along the strip ends in a buffer under each partition's
# clock pin. The top's sinks of each strip hang under two taps, one for the
# registers and one for the clock gates, so that the gated and ungated
# branches can be matched apart.
set partitions {u_bank0 u_bank1 u_order u_bank2 u_bank3}
set tree_nets {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks [dict create]
  foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set strip [expr {$y >= ($row_low + $row_high) / 2 ? "north" : "south"}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend sinks $strip,$kind $iterm
    $iterm disconnect
  }

  set box [$bterm getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin] + 2000), [$core_area xMax] - 4000)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin] + 2000), [$core_area yMax] - 2000)}]
  set column_x [expr {([$core_area xMin] + $row_west) / 2 + ($port eq "clk" ? 0 : 4 * $dbu)}]
  set pin_net [add_buffer ${port}_trunk_pin $trunk_master $pin_x $pin_y $port_net]
  set corner_net [run ${port}_trunk_west $pin_net $column_x $pin_y $column_x $south_y]

  set pin_x_of [dict create]
  foreach pin [dict get $partition_pins $port] {
    set pin_box [$pin getBBox]
    dict set pin_x_of [[$pin getInst] getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    dict set pin_of [[$pin getInst] getName] $pin
  }
  set root_x [expr {round([tcl::mathop::+ {*}[dict values $pin_x_of]] / double([dict size $pin_x_of]))}]
  set root_net [run ${port}_trunk_south $corner_net $column_x $south_y $root_x $south_y]

  foreach name $partitions {
    set x [dict get $pin_x_of $name]
    set leg_net $root_net
    if {abs($x - $root_x) > $stop_length / 2} {
      set leg_net [run ${port}_leg_$name $root_net $root_x $south_y $x $south_y]
    }
    set partition_net [add_buffer ${port}_partition_$name $buffer_master $x $partition_y $leg_net]
    [dict get $pin_of $name] connect $partition_net
    dict set partition_buffer $port $name [driver $partition_net]
  }

  foreach strip {south north} {
    set loads [concat [listed $sinks $strip,registers] [listed $sinks $strip,gates]]
    puts "cts: $port has [llength $loads] sinks in the $strip strip"
    if {![llength $loads]} {
      continue
    }
    lassign [centre $loads] x y
    if {$strip eq "south"} {
      set strip_net [run ${port}_strip_south $root_net $root_x $south_y $x $south_y]
    } else {
      set column_net [run ${port}_trunk_north $pin_net $column_x $pin_y $column_x $north_y]
      set strip_net [run ${port}_strip_north $column_net $column_x $north_y $x $north_y]
    }
    dict set strip_buffer $port $strip [driver $strip_net]
    foreach kind {registers gates} {
      set kind_loads [listed $sinks $strip,$kind]
      if {![llength $kind_loads]} {
        continue
      }
      set tap_net [add_buffer ${port}_${kind}_$strip $buffer_master {*}[centre $kind_loads] $strip_net]
      foreach iterm $kind_loads {
        $iterm connect $tap_net
      }
      lappend tree_nets [$tap_net getName]
      dict set taps $port $strip $kind [driver $tap_net]
      if {$kind eq "gates"} {
        dict set gates $port $strip $kind_loads
        foreach iterm $kind_loads {
          lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
      }
    }
  }
}

# Tree below the taps and the clock gates
# Listed nets only, so the builder leaves the trunks alone. It then builds a
# tree under each gate too, but balances none of them, which the matching
# below does.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets \
  -clk_nets [join $tree_nets]

# The north strip's registers include the spare flops, about 50 um apart
# along the strip, and the builder hung them on leaf nets over 200 um long
# (508 ps of slew at SS at global route in trial run 85). With clusters of up
# to 31 sinks over 50 um and wires cut at 60 um, the crossbar's pair-register
# leaves still spanned up to 108 um, and 118 of 6,344 clock pins had more
# than the 60 ps of slew allowed at TT, up to 157.9 ps at
# u_crossbar.pair_payload[387] (run 150). Clusters of at most 12 sinks over
# 30 um shorten those leaves. The wire limit stays above the trunks' 45 um
# buffer pitch: at 40 um it put a buffer into every trunk and leg, and the
# outer banks' clock came 140 ps after the inner ones (run 152, stopped).
repair_clock_nets -max_wire_length 60
global_connect
detailed_placement

# Constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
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

proc arrival_range {pins corner} {
  set kind [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin $kind]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Mean arrival plus insertion delay of a list of partition instances. Flat
# timing derates the partitions' trees as it does the top's, so the insertion
# delay takes the derate of the arrival that it is added to.
proc partition_arrival {instances port corner} {
  set derate [expr {$corner eq "slow" ? 1.05 : 0.95}]
  set total 0.0
  foreach name $instances {
    set inst [$::block findInst $name]
    set pin [get_pins $name/$port]
    set total [expr {$total + [mean_arrival $pin $corner] + $derate * [insertion_delay [[$inst getMaster] getName] $port $corner]}]
  }
  return [expr {$total / [llength $instances]}]
}

set register_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pin [get_full_name $pin] $pin
}

# Register clock pins below a net, through buffers, and through clock gates
# when asked
proc registers_below {net {through_gates 0}} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet] $through_gates]
    } elseif {[string match ICG* $master]} {
      if {$through_gates} {
        lappend found {*}[registers_below [[$inst findITerm GCLK] getNet] 1]
      }
    } else {
      set name [string map {\\ {}} [$inst getName]]/CLK
      if {[dict exists $::register_pin $name]} {
        lappend found [dict get $::register_pin $name]
      }
    }
  }
  return $found
}

# A delay cell between a pin and its net
set delay_count 0
proc delay_ahead {iterm prefix master} {
  set name ${prefix}_delay_[incr ::delay_count]
  set old_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set delay [new_buffer $name $master $x $y]
  set net [new_clock_net ${name}_net]
  $iterm disconnect
  $iterm connect $net
  [$delay findITerm A] connect $old_net
  [$delay findITerm Y] connect $net
  return $delay
}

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

# Top against the partitions
# The partitions' trees scale from SS to FF unlike the top's cells. A bank's
# insertion delay at FF is 0.69 of its SS value, and a bank's pin must lead
# the order partition's by 160 ps at SS but 125 ps at FF (0.78). No cell
# keeps that much of its delay at FF: BUFx16f in SLVT keeps 0.66 and HB1xp67
# in RVT 0.45. Each strip and each partition therefore takes a chain of both
# kinds, with counts that bring every point to one arrival at both corners.
set low_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set high_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc chain_cell {pin prefix kind} {
  return [delay_ahead $pin $prefix [expr {$kind eq "low" ? $::low_master : $::high_master}]]
}

proc point_arrivals {port} {
  set arrivals {}
  dict for {strip buffer} [dict get $::strip_buffer $port] {
    set pins [registers_below [[$buffer findITerm Y] getNet] 1]
    lappend arrivals [list $strip [mean_arrival $pins slow] [mean_arrival $pins fast]]
  }
  foreach name $::partitions {
    lappend arrivals [list $name [partition_arrival $name $port slow] [partition_arrival $name $port fast]]
  }
  return $arrivals
}

proc point_pins {port} {
  set pins {}
  dict for {strip buffer} [dict get $::strip_buffer $port] {
    lappend pins [$buffer findITerm A]
  }
  foreach name $::partitions {
    lappend pins [[dict get $::partition_buffer $port $name] findITerm A]
  }
  return $pins
}

proc show_points {port arrivals} {
  set text [lmap entry $arrivals {format "%s %.1f/%.1f" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]
  puts "cts: $port at SS/FF: [join $text {, }]"
}

# Delay of one cell of each kind in a chain, at SS and FF
proc cell_step {port kind} {
  set pin [lindex [point_pins $port] end]
  set before [lindex [point_arrivals $port] end]
  set cells {}
  for {set count 0} {$count < 4} {incr count} {
    lappend cells [chain_cell $pin ${port}_probe $kind]
  }
  estimate_parasitics -placement
  set after [lindex [point_arrivals $port] end]
  foreach cell $cells {
    remove_delay $cell
  }
  estimate_parasitics -placement
  return [list [expr {([lindex $after 1] - [lindex $before 1]) / 4}] [expr {([lindex $after 2] - [lindex $before 2]) / 4}]]
}

# Counts of low and high cells for each point: the earliest common arrival
# that every point meets within the tolerance at both corners
proc plan_chains {arrivals low high window} {
  lassign $low low_slow low_fast
  lassign $high high_slow high_fast
  set late_slow [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set late_fast [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
  foreach tolerance {8 12 16 24 48} {
    for {set target_slow [expr {$late_slow - 10}]} {$target_slow < $late_slow + $window} {set target_slow [expr {$target_slow + 2}]} {
      for {set target_fast [expr {$late_fast - 10}]} {$target_fast < $late_fast + $window} {set target_fast [expr {$target_fast + 2}]} {
        set worst 0
        set counts {}
        foreach entry $arrivals {
          set need_slow [expr {$target_slow - [lindex $entry 1]}]
          set need_fast [expr {$target_fast - [lindex $entry 2]}]
          set error 1e9
          for {set low_count 0} {$low_count * $low_slow <= $need_slow + $tolerance} {incr low_count} {
            set rest_slow [expr {$need_slow - $low_count * $low_slow}]
            set high_count [expr {max(0, round($rest_slow / $high_slow))}]
            set try_error [expr {max(abs($rest_slow - $high_count * $high_slow), \
              abs($need_fast - $low_count * $low_fast - $high_count * $high_fast))}]
            if {$try_error < $error} {
              set error $try_error
              set pair [list $low_count $high_count]
            }
          }
          set worst [expr {max($worst, $error)}]
          if {$worst > $tolerance} {
            break
          }
          lappend counts $pair
        }
        if {$worst <= $tolerance} {
          puts [format "cts: chains planned for %.1f/%.1f ps, worst error %.1f ps" $target_slow $target_fast $worst]
          return $counts
        }
      }
    }
  }
  error "cts: no common arrival within 48 ps"
}

# Arrivals with the tree matched
proc report_arrivals {} {
  foreach port {clk ring_clk} {
    set registers {}
    dict for {strip buffer} [dict get $::strip_buffer $port] {
      lappend registers {*}[registers_below [[$buffer findITerm Y] getNet] 1]
    }
    foreach corner {slow fast} {
      lassign [arrival_range $registers $corner] early late
      set line [format "cts: %s at %s, top registers %.1f ps (%.1f to %.1f)" $port $corner [mean_arrival $registers $corner] $early $late]
      foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::hardened_blocks} {
          append line [format ", %s %.1f" [$inst getName] [partition_arrival [$inst getName] $port $corner]]
        }
      }
      puts $line
    }
  }
}

proc refresh {} {
  detailed_placement
  estimate_parasitics -placement
}

# Gated and ungated branches
# Each clock gate's registers, and each strip's ungated registers, are brought
# to the latest branch of their clock by delay cells ahead of the gate or the
# tap, at SS and FF together, with the cells that slow down least at SS.
proc branch_list {port} {
  set branches {}
  dict for {strip kinds} [dict get $::taps $port] {
    if {[dict exists $kinds registers]} {
      set tap [dict get $kinds registers]
      lappend branches [list [$tap findITerm A] [registers_below [[$tap findITerm Y] getNet]]]
    }
    if {[dict exists $::gates $port $strip]} {
      foreach iterm [dict get $::gates $port $strip] {
        lappend branches [list $iterm [registers_below [[[$iterm getInst] findITerm GCLK] getNet]]]
      }
    }
  }
  return $branches
}

# Cells that bring a branch to the latest one at both corners
proc branch_count {slow fast late_slow late_fast step_slow step_fast} {
  set best 0
  set best_error [expr {max($late_slow - $slow, $late_fast - $fast)}]
  for {set count 1} {$count <= 16} {incr count} {
    set error [expr {max(abs($late_slow - $slow - $count * $step_slow), abs($late_fast - $fast - $count * $step_fast))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc match_branches {port passes} {
  set branches [branch_list $port]
  lassign [dict get $::steps $port high] step_slow step_fast
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals {}
    foreach branch $branches {
      set pins [lindex $branch 1]
      lappend arrivals [list [mean_arrival $pins slow] [mean_arrival $pins fast]]
    }
    set late_slow [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
    set late_fast [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set spread_slow [expr {$late_slow - [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]}]
    set spread_fast [expr {$late_fast - [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]}]
    puts [format "cts: %s %d branches, latest %.1f ps at SS and %.1f ps at FF, spread %.1f and %.1f ps" \
      $port [llength $branches] $late_slow $late_fast $spread_slow $spread_fast]
    set added 0
    foreach branch $branches entry $arrivals {
      set best [branch_count {*}$entry $late_slow $late_fast $step_slow $step_fast]
      for {set count 0} {$count < $best} {incr count} {
        chain_cell [lindex $branch 0] ${port}_branch high
        incr added
      }
    }
    puts "cts: $port $added delay cells ahead of branches"
    refresh
    if {!$added} {
      break
    }
  }
}

proc match_points {port windows} {
  set arrivals [point_arrivals $port]
  show_points $port $arrivals
  foreach window $windows {
    set counts [plan_chains $arrivals [dict get $::steps $port low] [dict get $::steps $port high] $window]
    set added 0
    foreach pin [point_pins $port] pair $counts {
      lassign $pair low_count high_count
      for {set count 0} {$count < $high_count} {incr count} {
        chain_cell $pin ${port}_match high
      }
      for {set count 0} {$count < $low_count} {incr count} {
        chain_cell $pin ${port}_match low
      }
      incr added [expr {$low_count + $high_count}]
    }
    puts "cts: $port $added delay cells ahead of the strips and partitions"
    refresh
    set arrivals [point_arrivals $port]
    show_points $port $arrivals
    if {!$added} {
      break
    }
  }
}

foreach port {clk ring_clk} {
  foreach kind {low high} {
    dict set steps $port $kind [cell_step $port $kind]
  }
  puts [format "cts: %s delay cells at SS/FF: low %.1f/%.1f, high %.1f/%.1f ps" $port {*}[dict get $steps $port low] {*}[dict get $steps $port high]]
  match_branches $port 3
  match_points $port {500 40}
}

# Correction from the global route
# The tree stage's estimate of a clock wire is the M5 RC on the placed
# length. At global route the gated trees in the busy parts of the strips
# came out up to 119 ps later than that estimate, against 20 ps for the ring
# clock's tree (trial run 83). A global route is therefore made here, and the
# branches and points are measured on it once more. Their cells are counted
# from those arrivals all at once, since a delay cell's net has no route
# until the next global route. The route itself is not kept.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15
pin_access
global_route
estimate_parasitics -global_routing
report_arrivals
set corrections {}
foreach port {clk ring_clk} {
  set branches [branch_list $port]
  set arrivals [lmap branch $branches {list [mean_arrival [lindex $branch 1] slow] [mean_arrival [lindex $branch 1] fast]}]
  set late_slow [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
  set late_fast [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  lassign [dict get $steps $port high] step_slow step_fast
  set counts [lmap entry $arrivals {branch_count {*}$entry $late_slow $late_fast $step_slow $step_fast}]

  # Points as they will stand with the branch cells: each strip's mean over its
  # registers, with each branch's added delay
  set added_delay [dict create]
  foreach branch $branches count $counts {
    foreach pin [lindex $branch 1] {
      dict set added_delay $pin [list [expr {$count * $step_slow}] [expr {$count * $step_fast}]]
    }
  }
  set points [point_arrivals $port]
  set index 0
  dict for {strip buffer} [dict get $strip_buffer $port] {
    set pins [registers_below [[$buffer findITerm Y] getNet] 1]
    set slow [expr {[mean_arrival $pins slow] + [tcl::mathop::+ 0.0 {*}[lmap pin $pins {lindex [dict get $added_delay $pin] 0}]] / [llength $pins]}]
    set fast [expr {[mean_arrival $pins fast] + [tcl::mathop::+ 0.0 {*}[lmap pin $pins {lindex [dict get $added_delay $pin] 1}]] / [llength $pins]}]
    lset points $index [list $strip $slow $fast]
    incr index
  }
  show_points $port $points
  set chains [plan_chains $points [dict get $steps $port low] [dict get $steps $port high] 300]
  lappend corrections [list $port $branches $counts $chains]
}
foreach correction $corrections {
  lassign $correction port branches counts chains
  foreach branch $branches count $counts {
    for {set i 0} {$i < $count} {incr i} {
      chain_cell [lindex $branch 0] ${port}_branch high
    }
  }
  foreach pin [point_pins $port] pair $chains {
    lassign $pair low_count high_count
    for {set i 0} {$i < $high_count} {incr i} {
      chain_cell $pin ${port}_match high
    }
    for {set i 0} {$i < $low_count} {incr i} {
      chain_cell $pin ${port}_match low
    }
  }
  puts "cts: $port [tcl::mathop::+ {*}$counts] branch cells and [tcl::mathop::+ {*}[lmap pair $chains {tcl::mathop::+ {*}$pair}]] point cells from the global route"
}
refresh
report_arrivals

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
# Slew margin of 30%: with 15%, scan links between the strips that the
# repair had held under 85% of the limit in its estimate reached 410.1 ps
# against 320 on run 141's routed wires (run 150).
repair_design -slew_margin 30 -cap_margin 10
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
