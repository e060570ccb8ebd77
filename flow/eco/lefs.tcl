# Technology, cells and memories of a level, for a session that reads DEF
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $vt_tags $swap_vt_tags] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_views {
  read_lef [lindex $view 0]
}
foreach block $hardened_blocks {
  read_lef $::env(FLOW_BUILD)/$block/$block.lef
}
