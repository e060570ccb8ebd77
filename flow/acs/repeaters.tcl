# Repeaters on the routed top's long two-pin nets, and its clock leaves
# (the second part, "Clock leaves", below)
# Some nets of the top run round a partition through the strips, over 200 um
# on M2 and M3 from one buffer. Scan links from the south strip up the west
# strip reached 410 to 418 ps of slew against 320 (run 150, and run 159's
# global route). Neither repair could split them, because the resizer placed
# its buffers by the straight line over the partition and the route went
# round it. Every two-pin net over 95% of the limit with more than 150 um of
# route takes a buffer at the middle of its own guides, and the hold ECO's
# route that follows takes the change up (trial on run 141's route: 102 nets
# over 95%, 32 of them long enough).
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Routed parasitics, extracted in a session of their own as in eco_hold.tcl
set spef [file rootname $::env(ODB_OUT)].spef
set extract_script [file rootname $::env(ODB_OUT)]_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(ODB_IN)"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $extract_script >@ stdout 2>@ stderr
read_spef $spef

# Nets whose load is over 95% of the slew limit at SS
set slew_share 0.95
set_max_transition [expr {$slew_share * 320}] [current_design]
set report $report_dir/repeaters_slew.rpt
report_check_types -max_slew -violators -corner slow > $report
set targets [dict create]
foreach line [split [exec cat $report] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      dict set targets [$net getName] $iterm
    }
  }
}
puts "repeaters: [dict size $targets] two-pin nets over [expr {int($slew_share * 100)}]% of the slew limit"

# Centre of a guide box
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

# Point halfway along a net's guides, from the driver's guide to the load's,
# with the length counted between the centres of touching guides
proc route_middle {net driver_xy load_xy} {
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  set count [llength $boxes]
  if {$count < 2} {
    return {}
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
    return {}
  }
  set path {}
  for {set i $end} {$i >= 0} {set i [dict get $previous $i]} {
    set path [linsert $path 0 $i]
  }
  # From the driver's pin through the guides' centres to the load's pin. In
  # run 160 the walk started at the centre of the driver's guide, which was
  # the long one, and put the buffer of net10937 at its load.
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
  return {}
}

# One buffer at the middle of each long net's route. The incremental route
# starts first, so that it takes the new and changed nets as its own.
global_route -start_incremental -allow_congestion
set min_length [expr {150 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set added 0
dict for {name load} $targets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set middle [route_middle $net [pin_centre $driver] [pin_centre $load]]
  if {![llength $middle]} {
    puts "repeaters: $name has no guide path from its driver to its load"
    continue
  }
  lassign $middle x y length
  if {$length < $min_length} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master repeater_[incr added]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block repeater_${added}_net]
  $new_net setSigType SIGNAL
  $load disconnect
  $load connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  puts [format "repeaters: %s, %.1f um of guides, buffer at %.2f %.2f" $name [expr {$length / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "repeaters: $added buffers"

# Clock leaves
# A leaf whose sinks are near the TT limit of 60 ps hands its farther half to
# a new buffer at their centre, and late port registers take new buffers of
# their own on the net above their leaf (flow/acs/late_ports.tcl, which the
# hold stage after the global route has run once already). The changed clock
# nets lose their wires, and the hold ECO's route that follows routes them on
# the guides made here; its hold repair reads them without wires, and the
# closure stage (flow/acs/close.tcl) reads them routed.
set clock_share 0.90
set clock_slew_ps 60
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

source $::env(FLOW_DIR)/acs/late_ports.tcl
set changed_clock_nets [late_port_groups clk_split_port]

# Clock pins near the TT limit, read at TT in a session of its own
# (flow/acs/close_read.tcl)
set clocks_sdc [file rootname $::env(ODB_OUT)]_clocks.sdc
set file [open $clocks_sdc w]
foreach line [split [exec cat $::env(SDC)] "\n"] {
  if {[string match create_clock* $line]} {
    puts $file $line
  }
}
puts $file {set_propagated_clock [all_clocks]}
close $file
set typical_out [file rootname $::env(ODB_OUT)]_typical.txt
set saved_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
array set ::env [list CORNERS typical CLOSE_CLOCKS_SDC $clocks_sdc CLOSE_SPEF $spef CLOSE_MODE_SDC $::env(SDC) \
  CLOSE_TASK slew CLOSE_OUT $typical_out CLOSE_SLEW_PS [expr {$clock_share * $clock_slew_ps}]]
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/acs/close_read.tcl >@ stdout 2>@ stderr
if {$saved_corners eq ""} {
  unset ::env(CORNERS)
} else {
  set ::env(CORNERS) $saved_corners
}
set slow_leaves [dict create]
foreach line [split [exec cat $typical_out] "\n"] {
  if {[lindex $line 0] eq "slew"} {
    dict lappend slow_leaves [lindex $line 3] [lindex $line 1]
  }
}
set split 0
dict for {driver pins} $slow_leaves {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "repeaters: no clock driver $driver"
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  lassign [$inst getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [location $iterm] x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  set far [lrange $sinks 0 [expr {([llength $sinks] + 1) / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  set buffer [odb::dbInst_create $block $split_master clk_split_[incr split]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clk_split_${split}_net]
  $new_net setSigType CLOCK
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  dict set changed_clock_nets [$net getName] $net
  dict set changed_clock_nets [$new_net getName] $new_net
  puts [format "repeaters: leaf %s (%d pins over %.0f ps at TT) hands %d of %d sinks to clk_split_%d at %.2f %.2f" \
    [$net getName] [llength $pins] [expr {$clock_share * $clock_slew_ps}] [llength $far] [llength $sinks] $split \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "repeaters: $split clock leaves split"

# Legalisation with every other cell held, then guides for the changed nets
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match repeater_* [$inst getName]] \
      && ![string match clk_split_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
# The changed clock nets are routed again by the hold ECO's detailed route.
dict for {name net} $changed_clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repeaters: [dict size $changed_clock_nets] clock nets lose their wires"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
write_db $::env(ODB_OUT)
