# Repeaters on the routed top's nets into the partitions' input pins
# Outside the build, a trial: it runs in `make route-top PIN_SLEW=1` at commit
# c8dddd8 (run 181).
#
#
# Sign-off times each partition on its Liberty model. The model's input pins
# carry no slew limit, and its setup and hold at a pin are taken at one input
# slew, so neither sign-off nor the flow's repair saw the top's long nets into
# the partitions. On run 170's layout 2,077 partition input pins had more
# than 320 ps of slew at SS, up to 1,117.6 ps (u_bank0/rpl_desc[2]), on 663
# nets: the AXI read data, replay descriptors and release data fanned out
# along the strips to two or four banks, and the order partition's list
# descriptors. Flat timing sees them at the partitions' first cells: its
# one setup miss (run 173, -12.9 ps into bank 3's event port) ran through a
# 584.6 ps edge at the pin, where the model took the bank's port buffer at a
# fast edge.
#
# This stage reads the routed top with copies of the partitions' views that
# give every pin a limit of pin_slew_ps, picks the nets whose partition pins
# are over pin_slew_target_ps in the routed parasitics, and lets the resizer
# repair only those nets (every other net and every standing cell is
# untouched), with wires no longer than pin_slew_wire_um. The new buffers
# are legalised with every other cell held, the changed nets are routed on
# their guides and every other wire stays, as in flow/acs/clock_fix.tcl.
# With PIN_SLEW_JUDGE set, the stage stops after the global route and
# reports the pins' slew on the global route's parasitics.
set ::clock_tree_built 1

set pin_slew_ps 250
set pin_slew_target_ps 250
set pin_slew_margin 10
set pin_slew_wire_um 100
set partitions {acs_bank acs_order}

# Copies of the partitions' views with a slew limit on every pin
set work [file rootname $::env(ODB_OUT)]
set views ${work}_views
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
foreach partition $partitions {
  file mkdir $views/$partition
  foreach corner $corners {
    set source $::env(FLOW_BUILD)/$partition/${partition}_$corner.lib
    set file [open $source]
    set text [read $file]
    close $file
    set count [regsub {^(library \([^)]*\) \{\n)} $text "\\1  default_max_transition : $pin_slew_ps;\n" text]
    if {$count != 1} {
      error "pin_slew: no library header in $source"
    }
    set file [open $views/$partition/${partition}_$corner.lib w]
    puts -nonewline $file $text
    close $file
  }
}
set flow_build $::env(FLOW_BUILD)
set ::env(FLOW_BUILD) $views
source $::env(FLOW_DIR)/scripts/open.tcl
set ::env(FLOW_BUILD) $flow_build

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Routed parasitics, extracted in a session of their own as in eco_hold.tcl
set spef ${work}.spef
set extract_script ${work}_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(ODB_IN)"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $extract_script >@ stdout 2>@ stderr
read_spef $spef

# Partition input pins and their slew at SS
proc partition_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name =~ acs_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq ""} {
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}
proc pin_slews {pins file} {
  set slews {}
  foreach pin $pins {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max] $pin]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set out [open $file w]
  foreach one $slews {
    puts $out [format "%s %.1f" {*}[lrange $one 0 1]]
  }
  close $out
  return $slews
}
proc summary {label slews target} {
  set over 0
  foreach one $slews {
    if {[lindex $one 1] > $target} {
      incr over
    }
  }
  lassign [lindex $slews 0] worst_pin worst
  puts [format "pin_slew: %s: %d partition input pins, %d over %.0f ps, worst %.1f ps at %s" \
    $label [llength $slews] $over $target $worst $worst_pin]
}

set pins [partition_pins]
set before [pin_slews $pins $report_dir/pin_slew_before.txt]
summary "routed, before" $before $pin_slew_target_ps
set targets [dict create]
foreach one $before {
  lassign $one name slew pin
  if {$slew > $pin_slew_target_ps} {
    set net [get_nets -of_objects $pin]
    dict set targets [get_full_name $net] $net
  }
}
puts "pin_slew: [dict size $targets] nets to repair"

# Only the target nets are open to the resizer: every other net and every
# standing cell is held.
# A standing driver that the resizer sizes up takes its old cell back after
# the repair, since it is held in place (the loads' cells cannot be held, as
# the resizer then refuses to put a buffer before them).
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_nets *]
dict for {name net} $targets {
  unset_dont_touch $net
}
global_route -start_incremental -allow_congestion
estimate_parasitics -placement
repair_design -max_wire_length $pin_slew_wire_um -slew_margin $pin_slew_margin -verbose
unset_dont_touch [get_nets *]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [[$inst getMaster] getName] ne [dict get $cells_before $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $cells_before $name]]
    incr restored
  }
}
puts "pin_slew: $restored standing cells take their old cell back"

# New cells keep a site free on each side, as in eco_hold.tcl.
set new_names {}
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  lappend new_names [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $targets {
  set db_net [sta::sta_to_db_net $net]
  dict set changed [$db_net getName] $db_net
}
puts "pin_slew: [llength $new_names] new cells, [dict size $changed] nets changed"
if {![llength $new_names]} {
  error "pin_slew: the resizer added no cell"
}
global_connect
set_placement_padding -instances [get_cells [lmap name $new_names {string map {[ \\[ ] \\]} $name}]] -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

if {[info exists ::env(PIN_SLEW_JUDGE)]} {
  estimate_parasitics -global_routing
  summary "global route" [pin_slews $pins $report_dir/pin_slew_groute.txt] $pin_slew_target_ps
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(ODB_OUT)
  exit
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "pin_slew: [dict size $changed] nets routed again"

# As flow/acs/clock_fix.tcl: a pin without access point (DRT-1231) on a net
# that kept its wires loses them too, and the route starts again.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 10 \
      -output_drc $report_dir/pin_slew_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set access [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $access] || $attempt == $attempts} {
    error "pin_slew: detailed route failed: $message"
  }
  global_route -start_incremental -allow_congestion
  foreach {line pin} $access {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "pin_slew: $pin has no access point, net [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
}
if {![design_is_routed]} {
  error "pin_slew: unrouted nets remain"
}
write_db $::env(ODB_OUT)
