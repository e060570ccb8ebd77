# Hand-off views of a routed partition: the LEF abstract, Liberty at one
# corner from the extracted parasitics, or the netlist. Each corner has a
# session of its own, because with several loaded the fast view takes the
# slow clock-to-output. The SDC here has no set_driving_cell.
set ::timing_model_views 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set view_dir $::env(FLOW_BUILD)/$level/handoff
file mkdir $view_dir
if {$::env(VIEW) eq "lef"} {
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
} else {
  read_spef $::env(SPEF_IN)
  write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level $view_dir/${level}_$::env(VIEW).lib
}
