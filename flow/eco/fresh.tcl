# The ECO's routed database written as DEF and read into a fresh database,
# ahead of the final stage's fill
#
# On ECO 1's database of run 311 the final stage's filler_placement never
# returned: after 40 minutes it was still inside one dbInst::create, in the
# instance name table's lookup, with no memory growth, on 16_hold.odb and on
# 16_vt.odb alike, while the same call on the base bank's database placed
# 155,675 fillers in 0.7 s. The ECO databases descend from the base's final
# database, whose 156,302 fillers the ECO stage removes (flow/eco/eco.tcl).
# A scratch read of the DEF of the same 16_hold.odb into a new database
# placed the same fillers in 0.6 s. The DEF holds the placement, the wires,
# the supply nets and the pins; the supply rules that global_connect needs
# are set again here, as flow/scripts/pdn.tcl sets them.
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl

set def [file rootname $::env(ODB_OUT)].def
set write_script [file rootname $::env(ODB_OUT)]_write.tcl
set script [open $write_script w]
puts $script "read_db $::env(ODB_IN)"
puts $script "write_def $def"
close $script
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $write_script >@ stdout 2>@ stderr

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vt_tags $swap_vt_tags] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_views {
  read_lef [lindex $view 0]
}
foreach block $hardened_blocks {
  read_lef $::env(FLOW_BUILD)/$block/handoff/$block.lef
}
read_def $def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The fresh database must hold what the routed one held.
set old [odb::dbDatabase_create]
odb::read_db $old $::env(ODB_IN)
set old_block [[$old getChip] getBlock]
set new_block [ord::get_db_block]
foreach {what count} {instances getInsts nets getNets pins getBTerms} {
  set before [llength [$old_block $count]]
  set after [llength [$new_block $count]]
  puts "fresh: $what $before before, $after after"
  if {$before != $after} {
    error "fresh: $before $what in the routed database, $after in the fresh one"
  }
}
if {![design_is_routed]} {
  error "fresh: the fresh database has unrouted nets"
}
write_db $::env(ODB_OUT)
