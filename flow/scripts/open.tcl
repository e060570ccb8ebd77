# Libraries, design and constraints read by every stage

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl

# Liberty at the slow and fast corners, or at the one corner a stage names
source $platform/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach vt [concat $vt_tags $swap_vt_tags] {
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  }
}

# The kit's SRAMs have a typical view only, read at both corners.
foreach view $macro_views {
  foreach corner $corners {
    read_liberty -corner $corner [lindex $view 1]
  }
}

# Hardened partitions, with the views written from their own databases
foreach block $hardened_blocks {
  foreach corner $corners {
    read_liberty -corner $corner $::env(FLOW_BUILD)/$block/${block}_$corner.lib
  }
}

# Design
if {[info exists ::env(NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [concat $vt_tags $swap_vt_tags] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $macro_views {
    read_lef [lindex $view 0]
  }
  # The top is placed on the routed abstracts, whose obstructions are the
  # final ones, and times with the placed views' ideal clocks until its tree.
  set lef_folder [expr {[info exists ::env(BLOCK_LEF_FOLDER)] ? "/$::env(BLOCK_LEF_FOLDER)" : ""}]
  foreach block $hardened_blocks {
    read_lef $::env(FLOW_BUILD)/$block$lef_folder/$block.lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(ODB_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep what reading the SDC says, so that a stage can fail on a constraint that matches nothing.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach vt $swap_vt_tags {
  set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_$vt]
}
