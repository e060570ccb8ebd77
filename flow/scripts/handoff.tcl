# Hand-off views of a routed level: the LEF abstract and the netlist, or the
# SPEF and Liberty of one corner
set ::timing_model_views 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set view $::env(VIEW)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(FLOW_BUILD)/$level/handoff"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $view_dir}]
file mkdir $view_dir $report_dir

# Abstract and netlist
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

  # Fillers and taps have no Liberty view, so the netlist leaves them out.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$level.v
  exit
}

# Parasitics
# The platform has one set of extraction rules, so the SPEF of every corner
# holds the same RC, and only the cells' Liberty differs between corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${level}_$view.spef
read_spef $view_dir/${level}_$view.spef

# Clock arrival at the registers and at the partitions' clock pins
set report [open $report_dir/clocks_$view.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set values {}
  dict for {pin corners} $pins {
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  puts $report [format "registers %s %d %.1f %.1f %.1f" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach inst [get_cells -quiet -filter "ref_name =~ acs_*"] {
  foreach port {clk ring_clk} {
    set pin [get_pins [get_full_name $inst]/$port]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      puts $report [format "pin %s %s %.1f" [get_full_name $pin] $clock [expr {[lindex [dict values $corners] 0] * 1e12}]]
    }
  }
}
close $report

# Timing model
# Each corner has a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
