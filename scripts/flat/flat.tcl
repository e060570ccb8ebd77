# Flat timing of the scheduler and its partitions, one mode and one corner a session
set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
sta::set_thread_count $::env(FLAT_THREADS)

# The kit's Liberty warns about timing groups on output ports in the SIMPLE files.
suppress_msg 1212

# Liberty
set ::env(LEVEL) acs
source $root/flow/settings.tcl
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
set liberty_copies $::env(FLAT_BUILD)/liberty
file mkdir $liberty_copies
foreach vt [concat $vt_tags $swap_vt_tags] {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz

  # A clock gate held open by scan_en passes no rising edge in OpenSTA, because
  # the condition on its falling-only arc disables the default arc. Shift mode
  # would then leave every gated register unclocked, so a copy without that
  # condition is read instead.
  set sequential asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  set file [open $lib_dir/$sequential]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    error "no clock gate condition to mend in $sequential"
  }
  set file [open $liberty_copies/$sequential w]
  puts -nonewline $file $text
  close $file
  read_liberty $liberty_copies/$sequential
}

# The memories have a typical view only, read at every corner.
set memories {}
foreach level {acs_bank acs_order} {
  source $root/flow/$level/settings.tcl
  foreach view $macro_views {
    read_liberty [lindex $view 1]
    lappend memories */[file rootname [file tail [lindex $view 1]]]
  }
}

# Netlists, the top first
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -no_black_boxes acs
puts "FLAT leaf_instances [sta::network_leaf_instance_count]"

# Partition instances are the top's hierarchical cells.
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
puts "FLAT partitions $partitions"

# Parasitics
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
# Driver pins of each group. Outputs that drive nothing, such as the clock
# tree's dummy loads and the spare gates, and inputs that reach nothing, such
# as the top's unread ID bits axi_rid[3:2] and axi_bid[3:2], have no net in any
# SPEF and are not counted.
proc group_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

set driver_group {}
set idle {}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0} {
    dict set idle $name 1
  } else {
    dict set driver_group $name top
  }
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property $pin is_hierarchical]} continue
  set name [string map {\\ {}} [get_full_name $pin]]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    dict set idle $name 1
  } else {
    dict set driver_group $name [group_of $name]
  }
}

# Parasitics coverage, as unannotated and partly annotated drivers of each group
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach group [concat top $partitions] {
  set drivers($group) 0
  set unannotated($group) 0
  set partial($group) 0
}
dict for {name group} $driver_group {
  incr drivers($group)
}
set kind none
foreach line [split $annotation \n] {
  if {[regexp {unannotated drivers} $line]} {
    set kind [expr {[regexp {partially} $line] ? "partial" : "unannotated"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set name [string map {\\ {}} $name]
  if {[dict exists $idle $name]} continue
  set group [group_of $name]
  incr ${kind}($group)
  if {[incr shown($kind,$group)] <= 3} {
    puts "FLAT ${kind}_example $group $name"
  }
}
foreach group [concat top $partitions] {
  puts "FLAT annotation $group $drivers($group) $unannotated($group) $partial($group)"
}

# Constraints of the top, with the tree built and the clocks propagated
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $kit_corner
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The memories sit inside the partitions, whose own constraints derate them
# by 10% for their typical-only view. The top's constraints cannot name them,
# because the top alone reads no memory, so the derate is repeated here.
set memory_cells [get_lib_cells $memories]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Port budgets count from the register that at_mean_arrival picked.
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock name
  puts "FLAT reference $clock $name"
}

puts "FLAT check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "FLAT check_setup end"

# Slack summary and the worst paths
proc worst_paths {side count args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    lappend found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

set started [clock seconds]
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "FLAT slack %s %.1f %.1f %d" $check $worst $total $failing]
  foreach path [worst_paths $side 5] {
    puts [format "FLAT path %s %.1f %s %s" $check {*}$path]
  }
}

# Paths that cross a partition boundary
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
foreach side {max min} check {setup hold} {
  foreach path [worst_paths $side 5 -through $boundary] {
    puts [format "FLAT crossing %s %.1f %s %s" $check {*}$path]
  }
}
puts "FLAT timing_seconds [expr {[clock seconds] - $started}]"

# Slew at every pin of the flat design, against the kit cells' own limit
# (their Liberty's default_max_transition). Sign-off times each partition on
# its Liberty model, whose input pins carry no limit and whose constraints are
# taken at one input slew, so a slow edge at a partition's pin shows only
# here, at the partition's first cells.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_pins {}
set slew_lines 0
foreach line [split $slew_text \n] {
  if {[string match *VIOLATED* $line]} {
    incr slew_lines
  }
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend slew_pins [list $slew $limit [string map {\\ {}} $pin]]
  }
}
set slew_pins [lsort -real -decreasing -index 0 $slew_pins]
puts [format "FLAT slew %d %d" [llength $slew_pins] $slew_lines]
foreach one [lrange $slew_pins 0 4] {
  puts [format "FLAT slew_pin %.1f %.1f %s" {*}$one]
}
set file [open $report_dir/slew.rpt w]
puts $file $slew_text
close $file

# Clock arrival at the register clock pins of the top and of each partition,
# midway between the early and the late arrival as the port budgets take it
dict for {clock pins} [::clock_arrival::latencies {}] {
  array unset arrivals
  dict for {pin corners} $pins {
    set group [group_of [get_full_name $pin]]
    dict for {key seconds} $corners {
      lappend arrivals($group) [expr {$seconds * 1e12}]
    }
  }
  foreach group [lsort [array names arrivals]] {
    set values $arrivals($group)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "FLAT latency %s %s %d %.1f %.1f %.1f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

# Full reports for the run record
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/crossing_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/crossing_hold.rpt
puts "FLAT done"
