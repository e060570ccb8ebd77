# Route again around the router's last markers on the routed database
# The order partition's route ended its twenty passes with 2 violations
# (run 247), and passes over the wires as they stand do not rip up the wires
# that the router reads in (run 242). So in each round every net named in the
# last report, and every signal net of a cell within 1 um of a marker, loses its wires and keeps its guides, and the router takes
# them up again, up to three rounds, each on the report of the round before.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set markers_file $report_dir/droute_drc.rpt
for {set round 1} {$round <= 3} {incr round} {

  # Markers of the last route
  if {![file exists $markers_file]} {
    puts "droute_repair: no marker report before round $round"
    break
  }
  set markers [open $markers_file]
  set text [read $markers]
  close $markers
  set boxes [regexp -all -inline {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} $text]
  if {![llength $boxes]} {
    puts "droute_repair: no marker left before round $round"
    break
  }
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  set margin [expr {round(1.0 * $dbu)}]
  set areas {}
  foreach {match x1 y1 x2 y2} $boxes {
    lappend areas [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }

  # Nets to route again
  set touched {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set touched [$net getName] $net
    }
  }
  set named [dict size $touched]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
      dict set touched [$net getName] $net
    }
  }
  puts "droute_repair: round $round, [llength $areas] markers, $named nets named, [dict size $touched] nets to route again"

  global_route -start_incremental -allow_congestion
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  set markers_file $report_dir/droute_repair_drc_$round.rpt
  detailed_route \
    -droute_end_iter 10 \
    -output_drc $markers_file \
    -verbose 1
}

check_antennas -report_file $report_dir/droute_repair_antennas.rpt
if {![design_is_routed]} {
  error "droute_repair: unrouted nets remain"
}
report_design_area
write_db $::env(ODB_OUT)
