# Top scan outputs back on the last partition's scan_out
source $::env(FLOW_DIR)/scripts/open.tcl

# Placement buffers the net from u_bank3's scan_out to the top's scan_out
# port, and chain stitching then no longer sees the partition behind the port,
# so it starts the top's chain at scan_in and leaves the partitions' chains
# hanging. The buffers are taken out here, and the port joins the partition's
# pin again.
for {set chain 0} {$chain < 2} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffers {}
  set source ""
  for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_ports: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set source $net
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      puts "scan_ports: scan_out\[$chain\] is driven by [$inst getName], not by a partition"
      break
    }
  }
  if {$source eq "" || ![llength $buffers]} {
    continue
  }
  set old_net [$port getNet]
  $port disconnect
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $port connect $source
  puts "scan_ports: scan_out\[$chain\] back on [$source getName], [llength $buffers] buffers taken out"
}
write_db $::env(ODB_OUT)
