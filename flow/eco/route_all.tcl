# Detailed route of the ECO database with every signal net taken up again
# from its guides. On run 122's bank the route of the ECO's own nets stopped
# at 596 violations from its fourth pass to its tenth (run 124), in the dense
# tag loop where the base's second route leaves no room to move a wire that
# stays. The clock nets keep their wires, so the tree stays as routed.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set report_dir $::env(FLOW_BUILD)/$::env(LEVEL)/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Signal wires off
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $unrouted signal nets to route again"

# Route
# A pin without an access point (DRT-1231) stops the router; its net loses
# its wires and the route starts again, as in route.tcl.
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter 12 \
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

# What the router leaves is for the routing check to judge, as in the base.
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set markers [regexp -all {violation type} [exec cat $report_dir/eco_drc.rpt]]
}
puts "eco: $markers router violations left"
write_db $::env(ODB_OUT)
