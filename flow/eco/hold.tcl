# Hold that the ECO's route leaves short at FF. The cell nearest each short
# endpoint on its path moves one threshold flavour slower (SLVT to LVT, LVT to
# RVT) where the setup slack at SS through its output keeps eco_hold_setup_keep:
# the flavours share footprint and pins, so no wire changes. ECO 2 on the
# order partition of run 255 left one scan link at -0.2 ps at FF in sign-off
# (run 273), where the base had +0.7 ps.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Routed parasitics, as in flow/eco/slew.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ODB_OUT)].spef
write_spef $spef
read_spef $spef

# Hold margin over sign-off's reading, and setup kept at a slowed output
set eco_hold_target 3.0
set eco_hold_setup_keep 20.0
set eco_hold_paths 200
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set db [ord::get_db]

proc hold_ends {target} {
  return [find_timing_paths -path_delay min -corner fast -slack_max $target \
    -group_path_count $::eco_hold_paths -endpoint_path_count 1 -sort_by_slack]
}

# Endpoints first, each with the cell outputs along its path, nearest first:
# a swap retimes the design and frees the path ends found.
set before {}
foreach path_end [hold_ends $eco_hold_target] {
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set outputs [linsert $outputs 0 [get_full_name $pin]]
    }
  }
  lappend before [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $outputs]
}
puts "eco_hold: [llength $before] endpoints under $eco_hold_target ps of hold at FF"

# The nearest cell on the path that has a slower flavour and keeps its setup
# moves. An RVT driver (a hold buffer, say) has none, so the cell ahead of it
# takes the delay instead.
set swapped {}
foreach entry $before {
  lassign $entry endpoint slack outputs
  set done 0
  foreach pin_name $outputs {
    set driver [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set cell [get_cells -of_objects $driver]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {$name in [lmap done_entry $swapped {lindex $done_entry 0}]} {
      set done 1
      break
    }
    set master_name [get_property $cell ref_name]
    set new_name [string map $slower $master_name]
    if {$new_name eq $master_name || [$db findMaster $new_name] eq "NULL"} {
      continue
    }
    # get_property gives the SDC's unit (ps), a path end's slack seconds
    set setup [get_property $driver slack_max]
    if {$setup < $eco_hold_setup_keep} {
      continue
    }
    replace_cell $cell $new_name
    lappend swapped [list $name $new_name]
    puts "eco_hold: $endpoint at [format %.2f $slack] ps, $name becomes $new_name (setup [format %.1f $setup] ps before)"
    set done 1
    break
  }
  if {!$done} {
    puts "eco_hold: $endpoint at [format %.2f $slack] ps, no cell on its path can move slower"
  }
}

set after [hold_ends 0.0]
puts "eco_hold: [llength $swapped] drivers swapped, [llength $after] endpoints short of hold at FF after"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $report_dir/eco_hold_after.rpt

# Extraction drops the router's patches from the database in memory, so the
# swaps go into a fresh copy of the routed one, as in flow/eco/slew.tcl.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ODB_IN)
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  lassign $entry name new_name
  [$routed_block findInst $name] swapMaster [$routed findMaster $new_name]
}
odb::write_db $routed $::env(ODB_OUT)
