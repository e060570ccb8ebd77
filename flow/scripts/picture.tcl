# Placed layout picture of a level, drawn from its DEF
read_db $::env(ODB_IN)
set definition $::env(FLOW_BUILD)/$::env(LEVEL)/placed.def
write_def $definition

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeregfile_128x64.lef]
foreach block {acs_bank acs_order} {
  if {[file exists $::env(FLOW_BUILD)/$block/$block.lef] && $::env(LEVEL) eq "acs"} {
    lappend lefs $::env(FLOW_BUILD)/$block/$block.lef
  }
}
exec $::env(FLOW_PYTHON) $::env(FLOW_DIR)/scripts/picture.py $definition \
  $::env(FLOW_BUILD)/$::env(LEVEL)/placed.png $::env(PICTURE_WIDTH) {*}$lefs
