# Detailed route of the ECO database: the base's wires stay, and the nets
# that eco.tcl left without wires are routed on their guides
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set report_dir $::env(FLOW_BUILD)/$::env(LEVEL)/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The router can stop with DRT-1231 on a pin of a net that kept its wires
# (run 70, a scan enable pin far from any new cell). That net loses its
# wires too and the route starts again, as often as that takes.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 10 \
      -output_drc $report_dir/eco_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt == $attempts} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin has no access point, net [$net getName] is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $::env(ODB_OUT)
