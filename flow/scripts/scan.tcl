# Scan flops: every DFFHQN becomes the SDFH of the same size.
# The reset synchronisers' DFFASRHQNx1 stages have no scan twin and stay as they are.
# SE and SI are joined after global placement, where the chains and the scan_en
# tree are built by location. Joined now, the scan_en net of several thousand
# loads was buffered into one long chain by the placer's repair.
source $::env(FLOW_DIR)/scripts/open.tcl

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} scan_name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan: no $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped to SDFH, $left plain DFFHQN left"
if {$left} {
  error "scan: plain flops left"
}
global_connect
write_db $::env(ODB_OUT)
