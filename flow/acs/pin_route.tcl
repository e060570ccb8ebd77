# Router violations that the repeater stage into the partitions' pins left
# Outside the build, a trial: it runs in `make route-top PIN_SLEW=1` at commit
# c8dddd8, after flow/acs/pin_slew.tcl.
#
#
# flow/acs/pin_slew.tcl routes 3,286 changed nets with every other wire kept.
# On run 170's layout its detailed route ended after eleven passes with 34
# violations (shorts, end-of-line and spacing) in two spots of the north
# strip where its new buffers stand close together (run 181). This stage
# reads the router's report of that stage, takes the wires off every signal
# net that a violation names, and routes those nets again on new guides,
# every other wire staying; it repeats that on its own report up to
# pin_route_rounds times and fails if violations remain.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set report_dir $::env(FLOW_BUILD)/$::env(LEVEL)/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set pin_route_rounds 3
set pin_route_passes 20

# Signal nets that a router report names
proc report_nets {report} {
  global block
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    # Split on blanks: the names keep the backslashes of their escaped brackets.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "pin_route: no net $name in the database, from $report"
      }
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return $nets
}

proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set report $::env(DRC_IN)
for {set round 1} {1} {incr round} {
  set count [violation_count $report]
  puts "pin_route: round $round, $count violations in $report"
  if {$count == 0} {
    break
  }
  if {$round > $pin_route_rounds} {
    error "pin_route: $count violations remain after $pin_route_rounds rounds"
  }
  set nets [report_nets $report]
  if {![dict size $nets]} {
    error "pin_route: $count violations name no signal net"
  }
  puts "pin_route: [dict size $nets] nets lose their wires: [join [dict keys $nets] {, }]"
  global_route -start_incremental -allow_congestion
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  set report $report_dir/pin_route_drc_$round.rpt
  file delete -force $report
  # As flow/acs/clock_fix.tcl: a pin without access point (DRT-1231) on a
  # net that kept its wires loses them too, and the route starts again.
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $pin_route_passes -output_drc $report -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set access [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $access] || $attempt == 4} {
      error "pin_route: detailed route failed: $message"
    }
    global_route -start_incremental -allow_congestion
    foreach {line pin} $access {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "pin_route: $pin has no access point, net [$net getName] is routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
  }
  # A route with no violation writes no report.
  if {![file exists $report]} {
    set file [open $report w]
    close $file
  }
}
if {![design_is_routed]} {
  error "pin_route: unrouted nets remain"
}
write_db $::env(ODB_OUT)
