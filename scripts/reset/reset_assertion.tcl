# Reset assertion at the gated outputs of one level, at the slow corner
set root $::env(RESET_ROOT)
set level $::env(RESET_LEVEL)
sta::set_thread_count $::env(RESET_THREADS)

# clk and ring_clk share no period, and every path between them has a maximum delay.
suppress_msg 1010

# The timer leaves preset and clear arcs out unless asked, and the gate flops
# close the ports through them. A test case may leave them off, to show that
# the check then finds no path.
set sta_preset_clear_arcs_enabled $::env(RESET_PRESET_ARCS)
puts "RESET preset_clear_arcs [sta::preset_clr_arcs_enabled]"

# Liberty
source $root/flow/settings.tcl
source $root/flow/$level/settings.tcl
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach vt [concat $vt_tags $swap_vt_tags] {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach view $macro_views {
  read_liberty [lindex $view 1]
}
foreach block $hardened_blocks {
  read_liberty $::env(RESET_FLOW)/$block/${block}_slow.lib
}

# Design, parasitics and the level's functional constraints
read_db $::env(RESET_ODB)
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]
puts "RESET outputs [llength [all_outputs]]"

# Worst assertion of each reset at each output, with the set or clear pin on its way
foreach reset {rst_n ring_rst_n} {
  set reset_port [get_ports -quiet $reset]
  if {$reset_port eq ""} {
    puts "RESET missing $reset"
    continue
  }
  set worst 0
  foreach port [all_outputs] {
    set paths [find_timing_paths -fall_from $reset_port -to $port -path_delay max -unconstrained \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    set points [get_property [lindex $paths 0] points]
    set start [get_property [lindex $points 0] arrival]
    set delay [expr {[get_property [lindex $points end] arrival] - $start}]
    set arc none
    foreach point $points {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] in {SETN RESETN}} {
        set arc [get_full_name $pin]
      }
    }
    puts [format "RESET path %s %s %.1f %s" $reset [get_full_name $port] $delay $arc]
    if {$delay > $worst} {
      set worst $delay
      set worst_port $port
    }
  }
  if {$worst > 0} {
    report_checks -fall_from $reset_port -to $worst_port -unconstrained -fields {cap slew fanout} -digits 1
  }
}

# At the top, the wire from each partition's gated outputs to the flop or
# partition pin that takes them. The partitions' views have no reset arcs, so
# the wire is read off the worst clocked path through the pin.
foreach {block ports} $::env(RESET_PARTITION_OUTPUTS) {
  foreach instance [get_cells -quiet -filter "ref_name == $block" *] {
    foreach port $ports {
      foreach pin [get_pins -quiet [get_full_name $instance]/$port] {
        set worst none
        foreach path [find_timing_paths -through $pin -path_delay max -unconstrained \
                        -group_path_count 10 -endpoint_path_count 1] {
          set points [get_property $path points]
          foreach point $points {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
              set start [get_property $point arrival]
            }
          }
          set delay [expr {[get_property [lindex $points end] arrival] - $start}]
          if {$worst eq "none" || $delay > $worst} {
            set worst $delay
            set end [get_full_name [get_property [lindex $points end] pin]]
          }
        }
        if {$worst eq "none"} {
          puts "RESET wire [get_full_name $pin] none none"
        } else {
          puts [format "RESET wire %s %.1f %s" [get_full_name $pin] $worst $end]
        }
      }
    }
  }
}
puts "RESET done"
