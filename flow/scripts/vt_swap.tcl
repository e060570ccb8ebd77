# Threshold swap by slack on the routed database
# A cell of another threshold flavour has the same footprint and pins, so a
# swap changes no wire and needs no new route. Cells on the setup paths that
# fail at SS move one flavour faster (RVT to LVT, LVT to SLVT), as long as the
# hold slack at their output keeps a margin and SLVT stays under its share.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Routed parasitics, read back from SPEF as in the final stage, so that both
# corners carry them (the extraction alone left the slow corner without
# wires, 26.6 ps of setup where the final stage read -31.6 ps)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ODB_OUT)].spef
write_spef $spef
read_spef $spef
puts "vt_swap: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Standard cells, and the SLVT count the specification allows among them
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr standard_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}

# At most 30% SLVT, under the specification's 35%, and 20 ps of hold kept at
# every swapped output
set vt_swap_slvt_share 0.30
set vt_swap_hold_margin 20
set vt_swap_passes 6
set vt_swap_paths 3000

# A level whose port budgets sign-off counts from another register than the
# flow's reading does asks for setup slack to spare (VT_SWAP_TARGET_PS).
set vt_swap_target 0
if {[info exists ::env(VT_SWAP_TARGET_PS)]} {
  set vt_swap_target $::env(VT_SWAP_TARGET_PS)
}
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set slvt_limit [expr {int($vt_swap_slvt_share * $standard_cells)}]
puts "vt_swap: $standard_cells standard cells, $slvt_cells SLVT, at most $slvt_limit"

set db [ord::get_db]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps 0
set swapped {}
for {set pass 1} {$pass <= $vt_swap_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -corner slow -slack_max $vt_swap_target \
    -group_path_count $vt_swap_paths -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    break
  }
  # Names first: a swap retimes the design and frees the paths found.
  set candidates {}
  array unset seen
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![info exists seen($name)]} {
        set seen($name) 1
        lappend candidates [list $name [get_full_name $pin]]
      }
    }
  }
  unset path_ends

  set pass_swaps 0
  foreach candidate $candidates {
    lassign $candidate name pin_name
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set master_name [get_property $cell ref_name]
    set new_name [string map $faster $master_name]
    if {$new_name eq $master_name} {
      continue
    }
    set is_slvt [string match *_ASAP7_75t_SL $new_name]
    if {$is_slvt && $slvt_cells >= $slvt_limit} {
      continue
    }
    set hold_slack [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_min]
    if {$hold_slack < $vt_swap_hold_margin} {
      continue
    }
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $cell]
    $db_inst swapMaster $new_master
    lappend swapped [list [$db_inst getName] $new_name]
    incr pass_swaps
    if {$is_slvt} {
      incr slvt_cells
    }
  }
  incr swaps $pass_swaps
  # A swap under SPEF parasitics leaves the timer's figures off (-905 ps
  # after 48 swaps where a fresh session read +0.5), so each pass reads the
  # parasitics again.
  read_spef $spef
  puts [format "vt_swap: pass %d, %d cells on failing paths, %d swapped, %d SLVT" \
    $pass [llength $candidates] $pass_swaps $slvt_cells]
  report_worst_slack -max
  if {!$pass_swaps} {
    break
  }
}

puts "vt_swap: after, $swaps cells swapped, $slvt_cells SLVT of $standard_cells"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $report_dir/vt_swap_electrical.rpt
# Extraction drops the router's patches from the database in memory, so the
# swaps go into a fresh copy of the routed database instead (without this,
# sign-off's routing check found 5,818 minimum-area faults on M2 in the order
# partition).
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ODB_IN)
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  lassign $entry name new_name
  [$routed_block findInst $name] swapMaster [$routed findMaster $new_name]
}
odb::write_db $routed $::env(ODB_OUT)
