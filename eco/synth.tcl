# Elaboration and generic synthesis of one partition, for the ECO cell and flop counts
yosys -import

set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach name {asap7sc7p5t_SEQ_RVT_SS_nldm_220123 fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty -lib $lib/$name.lib
}

set root $::env(SOURCE_ROOT)
set files {}
foreach file [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $root/design.json] {
  lappend files $root/$file
}
read_slang --top $::env(LEVEL) {*}$files

hierarchy -check -top $::env(LEVEL)
synth -top $::env(LEVEL) -flatten
tee -o $::env(STAT_FILE) stat
