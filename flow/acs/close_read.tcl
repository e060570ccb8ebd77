# One corner of the routed top in sign-off's reading, for flow/acs/close.tcl
# The closure stage starts this script in an openroad session of its own for
# each corner, as sign-off reads one corner per session: the register nearest
# the mean clock arrival, which the port budgets count from, is then the one
# that sign-off chooses at that corner. The environment names the database
# (ODB_IN), its parasitics (CLOSE_SPEF), the mode's SDC (CLOSE_MODE_SDC), the
# corner (CORNERS) and the task (CLOSE_TASK):
#   hold   hold slack at each output pin listed in CLOSE_PINS, and every
#          endpoint that misses hold with the output pins on its path,
#          into CLOSE_OUT
#   slew   clock pins of registers whose slew is over CLOSE_SLEW_PS, with the
#          cell that drives each, into CLOSE_OUT
set ::clock_tree_built 1

# The SDC is read once the parasitics are in, so that its port budgets count
# from the routed clock arrivals (as in flow/scripts/eco_hold.tcl).
set ::env(SDC) $::env(CLOSE_CLOCKS_SDC)
source $::env(FLOW_DIR)/scripts/open.tcl
read_spef $::env(CLOSE_SPEF)
read_sdc $::env(CLOSE_MODE_SDC)
puts "close_read: $::env(CLOSE_TASK) at $::env(CORNERS), [file tail $::env(CLOSE_MODE_SDC)],\
  port budgets from [get_full_name [lindex [at_mean_arrival clk] 3]]"

set out [open $::env(CLOSE_OUT) w]
switch $::env(CLOSE_TASK) {
  hold {
    foreach name [split [string trim [exec cat $::env(CLOSE_PINS)]] "\n"] {
      if {$name eq ""} {
        continue
      }
      # A pin that this reading does not find gets no figure, and the
      # closure stage then leaves its cell as it is.
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        puts "close_read: no pin $name"
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set slack 1e6
      }
      puts $out [list pin $name $slack]
    }
    # Each miss with the cells' output pins along its data path, the
    # endpoint's last
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count 10000 -endpoint_path_count 1] {
      set outputs {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      puts $out [list miss [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] {*}$outputs]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
    puts $out "worst $worst"
    puts "close_read: worst hold [format %.1f $worst] ps"
  }
  slew {
    set limit $::env(CLOSE_SLEW_PS)
    set count 0
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      puts $out [list slew [get_full_name $pin] $slew [[$driver getInst] getName]]
      incr count
    }
    puts "close_read: $count clock pins over $limit ps"
  }
  default {
    error "close_read: no task $::env(CLOSE_TASK)"
  }
}
close $out
