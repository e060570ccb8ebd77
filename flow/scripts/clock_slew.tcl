# Clock pins that the route leaves near the specification's 60 ps clock slew
# at TT. The driver of each moves one threshold flavour faster (RVT to LVT,
# LVT to SLVT): the flavours share footprint and pins, so no wire changes.
# The bank's route of run 259 left one register 57 um from its leaf buffer,
# at 62.2 ps (sign-off run 265); an SLVT leaf buffer reads 59.7 ps there.
# The stage environment sets CORNERS=typical.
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

set limit_ps 60.0
set target_ps 57.0
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set db [ord::get_db]

proc clock_pin_slews {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      lappend found [list $pin [expr {$slew * 1.0}]]
    }
  }
  return $found
}

set slews [clock_pin_slews]
if {![llength $slews]} {
  error "clock_slew: no clock pin has a slew"
}
set swapped {}
foreach entry [lsort -real -decreasing -index 1 $slews] {
  lassign $entry pin slew
  if {$slew <= $target_ps} {
    break
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock_slew: no single driver for [get_full_name $pin]"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[$inst getName] in [lmap done $swapped {lindex $done 0}]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set new_name [string map $faster $master_name]
  set new_master [$db findMaster $new_name]
  if {$new_name eq $master_name || $new_master eq "NULL"} {
    puts "clock_slew: [get_full_name $pin] at [format %.1f $slew] ps, and its driver [$inst getName] has no faster flavour"
    continue
  }
  replace_cell [get_cells -of_objects $driver] $new_name
  lappend swapped [list [$inst getName] $new_name]
  puts "clock_slew: [get_full_name $pin] at [format %.1f $slew] ps, driver [$inst getName] becomes $new_name"
}

# The slews after the swaps, with the same parasitics
set report [open $report_dir/clock_slew.rpt w]
set over 0
set worst 0.0
foreach entry [clock_pin_slews] {
  lassign $entry pin slew
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target_ps} {
    puts $report [format "%s %.1f" [get_full_name $pin] $slew]
  }
  if {$slew > $limit_ps} {
    incr over
  }
}
close $report
puts [format "clock_slew: %d drivers swapped, worst clock pin %.1f ps at TT, %d over %.0f ps" \
  [llength $swapped] $worst $over $limit_ps]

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
