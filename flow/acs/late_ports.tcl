# Late port registers of the top, for flow/acs/hold.tcl and flow/acs/repeaters.tcl
#
# Sign-off holds each port register of a clock within 5% of that clock's
# period of the mean arrival over the clock's registers, at every corner. A
# port register launches to an output or captures from an input other than a
# clock or a scan port (scan_en is held low in the functional mode, so the
# scan enable of every flop is no port path). On the tree of run 351, 403 of
# clk's 1,675 port registers came more than 50 ps after its mean at SS in the
# tree stage's reading, most of them on the leaves of the crossbar's and the
# ingress queue's gated port clocks and of the south strip's register tap.
#
# The late registers of a leaf go in groups of at most late_port_span across,
# each under a new BUFx12f (SLVT) at its centre, which takes its clock from
# the net above the leaf buffer, and from one level higher again while the
# group is still late and no member would come early. A register taken
# straight onto the net above would load that net with its own wire, which
# put clock pins over the 60 ps TT limit (runs 163, 208 and 328).

set late_port_share 0.85
set late_port_span 30.0
set late_port_levels 3
set late_port_master BUFx12f_ASAP7_75t_SL

proc late_port_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers that launch to an output, and a test for those that capture from an input
proc late_port_output_starts {} {
  set starts [dict create]
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
    dict set starts [get_full_name $cell] 1
  }
  return $starts
}

proc late_port_from_input {cell} {
  set data {}
  foreach pin [get_pins [late_port_escaped [get_full_name $cell]]/*] {
    if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  if {![llength $data]} {
    return 0
  }
  foreach start [get_fanin -to $data -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property $start is_port] && $name ni {clk ring_clk} && ![string match scan_* $name]} {
      return 1
    }
  }
  return 0
}

# Arrival at SS against the mean, midway between the early and late derates
proc late_port_offset {pin mean} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return [expr {$arrival / 1.05 - $mean}]
}

# The input net of the buffer that drives a net, or "" where the driver is
# not a buffer (a clock gate, a port)
proc late_port_net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set input [[$inst findITerm A] getNet]
  return [expr {$input eq "NULL" ? "" : $input}]
}

# Groups the late port registers of each clock under new buffers; returns the
# clock nets that changed. prefix names the new buffers and nets.
proc late_port_groups {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::late_port_master]
  set span [expr {round($::late_port_span * $dbu)}]
  set output_starts [late_port_output_starts]
  set changed [dict create]
  set count 0
  foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock slow]
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set target [expr {$::late_port_share * $limit}]
    set by_leaf [dict create]
    set late 0
    foreach clock_pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $clock_pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set offset [late_port_offset $clock_pin $mean]
      if {$offset eq "" || $offset <= $target} {
        continue
      }
      set cell [get_cells -of_objects $clock_pin]
      if {![dict exists $output_starts [get_full_name $cell]] && ![late_port_from_input $cell]} {
        continue
      }
      set leaf_net [$iterm getNet]
      if {[late_port_net_above $leaf_net] eq ""} {
        puts [format "late_ports: %s at %.1f ps after the mean, its leaf has no buffer" [get_full_name $clock_pin] $offset]
        continue
      }
      dict lappend by_leaf [$leaf_net getName] [list $iterm $clock_pin]
      incr late
    }
    puts [format "late_ports: %s mean %.1f ps at SS, %d port registers over %.1f ps after it" $clock $mean $late $target]

    dict for {leaf_name iterms} $by_leaf {
      set leaf_net [$block findNet $leaf_name]
      dict set changed $leaf_name $leaf_net
      # groups of at most span across, west to east
      set placed [lsort -integer -index 0 [lmap pair $iterms {
        lassign $pair iterm pin
        lassign [[$iterm getInst] getLocation] x y
        list $x $y $iterm $pin
      }]]
      set groups {}
      set group {}
      foreach entry $placed {
        if {[llength $group]} {
          set xs [concat [lmap member $group {lindex $member 0}] [lindex $entry 0]]
          set ys [concat [lmap member $group {lindex $member 1}] [lindex $entry 1]]
          if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
            lappend groups $group
            set group {}
          }
        }
        lappend group $entry
      }
      lappend groups $group

      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set name ${prefix}_[incr count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${name}_net]
        $new_net setSigType CLOCK
        foreach member $group {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $new_net
        }
        [$buffer findITerm Y] connect $new_net
        set input [$buffer findITerm A]
        set above [late_port_net_above $leaf_net]
        set level 1
        $input connect $above
        # one level higher while the group is late and none of it comes early
        while {$level < $::late_port_levels} {
          set offsets [lmap member $group {late_port_offset [lindex $member 3] $mean}]
          if {[tcl::mathfunc::max {*}$offsets] <= $target} {
            break
          }
          set higher [late_port_net_above $above]
          if {$higher eq ""} {
            break
          }
          $input disconnect
          $input connect $higher
          set offsets [lmap member $group {late_port_offset [lindex $member 3] $mean}]
          if {[tcl::mathfunc::min {*}$offsets] < -$target} {
            $input disconnect
            $input connect $above
            break
          }
          set above $higher
          incr level
        }
        dict set changed [$above getName] $above
        dict set changed [$new_net getName] $new_net
        set offsets [lmap member $group {late_port_offset [lindex $member 3] $mean}]
        puts [format "late_ports: %d of leaf %s under %s at %.2f %.2f, %d level(s) up, now %.1f to %.1f ps" \
          [llength $group] $leaf_name $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $level \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }
  }
  # A leaf buffer left without a sink goes, since the router stops on a pin
  # that no guide reaches (DRT-0222, run 358).
  set removed 0
  dict for {name net} $changed {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks || $driver eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset changed $name
    incr removed
  }
  puts "late_ports: $count buffers, $removed leaf buffers left without a sink removed"
  return $changed
}
