# ECO on the routed top: the clock leaves that the repeater stage lengthened,
# and hold buffers on the scan links that its leaf splits left short
#
# Outside the build: this stage names the nets of run 163's route and runs in
# `make route-top` at commit 3c115de (run 170).
#
# flow/acs/repeaters.tcl moved late port registers to the net above their
# leaf buffer. Where that buffer was one of the tree builder's wire buffers
# (wire14624, wire14625), the net above it is the same long leaf, and in
# run 163 the leaf clknet_leaf_25_clk_registers_south_net came to span 146 um
# from x = 142 to 289 um: its far pins took 103.4 ps of slew at TT against
# 60, and u_axi.w_empty came about 100 ps after the mean arrival. The leaf
# splits in the crossbar gave seven scan links 0.2 to 13.4 ps short of hold
# at FF, which the threshold swaps of flow/acs/close.tcl could not take up
# (their cells were RVT already). This stage, with the names that run 163's
# route gives:
#  - hangs the east port registers of that leaf, and those of the
#    easternmost split buffer that the repeater stage put on it, under one
#    new BUFx12f (SLVT) beside them, on the net above the leaf's clock
#    buffer, and removes that split buffer;
#  - moves the leaf's other split buffers to that net too;
#  - puts one hold buffer in front of each short hold input;
#  - puts a repeater at the middle of one long net from a bank's context
#    port, 3.0 ps over the slew limit;
# then routes the changed nets on their guides, the other wires staying,
# as flow/eco/route.tcl does. Every name is checked first, and the stage
# fails if one is missing. The split buffers are found on the leaf, since
# their numbers follow the route (clk_split_port_1 and 3 in run 163, 2 and
# 4 on the rebuilt route of run 199).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set upper_name clknet_3_3_0_clk_registers_south_net
set leaf_name clknet_leaf_25_clk_registers_south_net
set east_registers {u_axi.r_port_valid$_DFF_P_ u_axi.send_select\\[0\\]$_SDFFE_PP1P_}
# Short hold inputs: the seven scan links of the first closure on run 163's
# route, the three endpoints that the closure found short after this
# stage's first version (two scan links into the AXI unit's bank credits,
# which the new buffer's load on the net above moved, and r_port_valid,
# run 166), and the one after its second (an AXI input into the read
# unit's stage_valid, 4.8 ps short, whose cells had no setup to give for a
# slower threshold, run 168)
set short_inputs {
  u_axi.u_read.stage_valid$_SDFF_PP0_ D
  u_crossbar.pair_payload\\[1009\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[634\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[361\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[470\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[633\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[1003\\]$_DFF_P_ SI
  u_crossbar.pair_payload\\[354\\]$_DFF_P_ SI
  u_axi.u_read.bank_credit\\[3\\]$_SDFF_PP0_ SI
  u_axi.u_write.bank_credit\\[1\\]$_SDFF_PP0_ SI
  u_axi.r_port_valid$_DFF_P_ D
}
# A net from a bank's context port across the partition row to the
# crossbar, 323.0 ps of slew at its load after the first version; the
# repeater stage had not taken it (under 95% of the limit there)
set long_net {ctx_data\[1672\]}

proc must_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_fix: no instance $name"
  }
  return $inst
}
proc must_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "clock_fix: no net $name"
  }
  return $net
}
set upper [must_net $upper_name]
set leaf [must_net $leaf_name]
foreach name $east_registers {
  must_inst $name
}
foreach {name pin} $short_inputs {
  if {[[must_inst $name] findITerm $pin] eq "NULL"} {
    error "clock_fix: no pin $name/$pin"
  }
}
must_net $long_net

# Split buffers on the leaf, the easternmost first
set splits {}
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_split_port_* [$inst getName]] && [$iterm getIoType] eq "INPUT"} {
    lappend splits [list [lindex [$inst getLocation] 0] [$inst getName]]
  }
}
if {[llength $splits] < 1} {
  error "clock_fix: no split buffer on $leaf_name"
}
set splits [lmap entry [lsort -integer -decreasing -index 0 $splits] {lindex $entry 1}]
set removed_buffer [lindex $splits 0]
set moved_buffers [lrange $splits 1 end]
puts "clock_fix: $removed_buffer goes, [llength $moved_buffers] split buffers move up: $moved_buffers"

global_route -start_incremental -allow_congestion
set changed [dict create [$upper getName] $upper [$leaf getName] $leaf]

# East port registers under one buffer on the net above the leaf buffer
set sinks {}
foreach name $east_registers {
  lappend sinks [[must_inst $name] findITerm CLK]
}
set old_net [[[must_inst $removed_buffer] findITerm Y] getNet]
foreach iterm [$old_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
set sum_x 0
set sum_y 0
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $sinks]}]
set y [expr {$sum_y / [llength $sinks]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clk_fix_1]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set new_net [odb::dbNet_create $block clk_fix_1_net]
$new_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $new_net
}
[$buffer findITerm A] connect $upper
[$buffer findITerm Y] connect $new_net
odb::dbInst_destroy [must_inst $removed_buffer]
odb::dbNet_destroy $old_net
dict set changed [$new_net getName] $new_net
puts [format "clock_fix: %d port registers under clk_fix_1 at %.2f %.2f on %s" [llength $sinks] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $upper_name]

# Other split buffers onto the net above
foreach name $moved_buffers {
  set iterm [[must_inst $name] findITerm A]
  $iterm disconnect
  $iterm connect $upper
  puts "clock_fix: $name on $upper_name"
}

# Hold buffers in front of the short inputs
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach {name pin_name} $short_inputs {
  set inst [must_inst $name]
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  lassign [$inst getLocation] x y
  set hold [odb::dbInst_create $block $hold_master clk_fix_hold_[incr count]]
  $hold setLocation $x $y
  $hold setPlacementStatus PLACED
  set hold_net [odb::dbNet_create $block clk_fix_hold_${count}_net]
  $hold_net setSigType SIGNAL
  $pin disconnect
  $pin connect $hold_net
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $hold_net
  dict set changed [$net getName] $net
  dict set changed [$hold_net getName] $hold_net
}
puts "clock_fix: $count hold buffers"

# A repeater at the middle of the long net's guides, walked from the
# driver's pin to the load's as in flow/acs/repeaters.tcl
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc touches {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}
proc distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}
proc nearest {boxes x y} {
  set best 0
  set best_distance [distance [lindex $boxes 0] $x $y]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set d [distance [lindex $boxes $i] $x $y]
    if {$d < $best_distance} {
      set best $i
      set best_distance $d
    }
  }
  return $best
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc route_middle {net driver_xy load_xy} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set count [llength $boxes]
  if {$count < 2} {
    error "clock_fix: [$net getName] has no guides to walk"
  }
  set start [nearest $boxes {*}$driver_xy]
  set end [nearest $boxes {*}$load_xy]
  set previous [dict create $start -1]
  set queue [list $start]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current == $end} {
      break
    }
    for {set i 0} {$i < $count} {incr i} {
      if {![dict exists $previous $i] && [touches [lindex $boxes $current] [lindex $boxes $i]]} {
        dict set previous $i $current
        lappend queue $i
      }
    }
  }
  if {![dict exists $previous $end]} {
    error "clock_fix: [$net getName] has no guide path from its driver to its load"
  }
  set path {}
  for {set i $end} {$i >= 0} {set i [dict get $previous $i]} {
    set path [linsert $path 0 $i]
  }
  set points [list $driver_xy {*}[lmap i $path {box_centre [lindex $boxes $i]}] $load_xy]
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set rest [expr {$length / 2}]
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    if {$rest <= abs($dx) + abs($dy)} {
      if {$rest <= abs($dx)} {
        return [list [expr {$ax + ($dx < 0 ? -$rest : $rest)}] $ay $length]
      }
      set rest [expr {$rest - abs($dx)}]
      return [list $bx [expr {$ay + ($dy < 0 ? -$rest : $rest)}] $length]
    }
    set rest [expr {$rest - abs($dx) - abs($dy)}]
  }
  error "clock_fix: no middle on [$net getName]"
}
set net [must_net $long_net]
set driver [$net getFirstOutput]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend loads $iterm
  }
}
if {$driver eq "NULL" || [llength $loads] != 1} {
  error "clock_fix: $long_net is not a two-pin net"
}
set load [lindex $loads 0]
lassign [route_middle $net [pin_centre $driver] [pin_centre $load]] x y length
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clk_fix_repeater_1]
$repeater setLocation $x $y
$repeater setPlacementStatus PLACED
set repeater_net [odb::dbNet_create $block clk_fix_repeater_1_net]
$repeater_net setSigType SIGNAL
$load disconnect
$load connect $repeater_net
[$repeater findITerm A] connect $net
[$repeater findITerm Y] connect $repeater_net
dict set changed [$net getName] $net
dict set changed [$repeater_net getName] $repeater_net
puts [format "clock_fix: %s, %.1f um of guides, repeater at %.2f %.2f" $long_net [expr {$length / double($dbu)}] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Legalisation with every other cell held, guides for the changed nets, and
# their route
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_fix_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [get_cells clk_fix_*] -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_fix: [dict size $changed] nets routed again"

# As flow/eco/route.tcl: a pin without access point (DRT-1231) on a net that
# kept its wires loses them too, and the route starts again.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 10 \
      -output_drc $report_dir/clock_fix_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt == $attempts} {
    error "clock_fix: detailed route failed: $message"
  }
  global_route -start_incremental -allow_congestion
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "clock_fix: $pin has no access point, net [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
}
if {![design_is_routed]} {
  error "clock_fix: unrouted nets remain"
}
write_db $::env(ODB_OUT)
