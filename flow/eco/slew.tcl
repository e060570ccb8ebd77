# Slew misses that the route leaves on the ECO's nets. The driver moves one
# threshold flavour faster (RVT to LVT, LVT to SLVT): the flavours share
# footprint and pins, so no wire changes.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Routed parasitics, read back from SPEF so that both corners carry them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(ODB_OUT)].spef
write_spef $spef
read_spef $spef

# Drivers of every pin within 5% of the Liberty's 320 ps. Run 70 routed one
# copied gate's input to 320.3 ps, where placement had estimated it under 256.
set slew_target_ps 304
set_max_transition $slew_target_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set db [ord::get_db]
set swapped {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {![llength $pin]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: no single driver for $pin_name"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[$inst getName] in [lmap entry $swapped {lindex $entry 0}]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set new_name [string map $faster $master_name]
  set new_master [$db findMaster $new_name]
  if {$new_name eq $master_name || $new_master eq "NULL"} {
    puts "eco: $pin_name over $slew_target_ps ps, and its driver [$inst getName] has no faster flavour"
    continue
  }
  $inst swapMaster $new_master
  lappend swapped [list [$inst getName] $new_name]
  puts "eco: $pin_name over $slew_target_ps ps, driver [$inst getName] becomes $new_name"
}
read_spef $spef
report_check_types -max_slew -violators > $report_dir/eco_slew.rpt

# Extraction drops the router's patches from the database in memory, so the
# swaps go into a fresh copy of the routed one, as in the base's threshold swap.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ODB_IN)
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  lassign $entry name new_name
  [$routed_block findInst $name] swapMaster [$routed findMaster $new_name]
}
odb::write_db $routed $::env(ODB_OUT)
puts "eco: [llength $swapped] drivers swapped"
