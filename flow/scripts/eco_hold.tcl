# Hold repair on the routed database, as an ECO
# The routed parasitics are extracted, the resizer adds hold buffers where the
# fast corner misses, and the signal nets are routed again around the new
# cells, with every cell that stood before locked. The bank runs it
# (flow/route.mk); trials on the bank are runs 103 to 105 and 113 to 115 in
# runs/17_bank_port_bands.rst. Its trial on the top's routed database of run
# 35 (run 43 in runs/12_clock_branches.rst) took hold at FF from -153.9 ps
# (899 endpoints) to -21.9 ps with 2,064 new cells, but the detailed route
# that follows took up the whole design again: 1.5 million violations at 30%
# of its first pass, 25 GB, and it was stopped.
set ::clock_tree_built 1

# The SDC is read once the routed parasitics are in, so that its port
# budgets count from the register nearest the mean clock arrival on the
# routed wires, as sign-off's do (flow/acs_bank/groute.tcl has the reason).
set flow_sdc $::env(SDC)
set ::env(SDC) [file rootname $::env(ODB_OUT)]_clocks.sdc
set clocks_sdc [open $::env(SDC) w]
foreach line [split [exec cat $flow_sdc] "\n"] {
  if {[string match create_clock* $line]} {
    puts $clocks_sdc $line
  }
}
puts $clocks_sdc {set_propagated_clock [all_clocks]}
close $clocks_sdc
source $::env(FLOW_DIR)/scripts/open.tcl
set ::env(SDC) $flow_sdc

# Margin of the repair, 5 ps or ECO_HOLD_MARGIN, and the router's passes over
# what the new buffers disturb: 10, or ECO_DROUTE_PASSES where a level's flow
# sets it (the top, flow/route.mk)
set eco_hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set eco_droute_passes 10
if {[info exists ::env(ECO_DROUTE_PASSES)]} {
  set eco_droute_passes $::env(ECO_DROUTE_PASSES)
}
# Nets that lose their wires: every signal net, or with ECO_ROUTE_SCOPE set to
# "touched" the new cells' nets alone (the top, flow/route.mk)
set eco_route_scope all
if {[info exists ::env(ECO_ROUTE_SCOPE)]} {
  set eco_route_scope $::env(ECO_ROUTE_SCOPE)
}
if {$eco_route_scope ni {all touched}} {
  error "eco: ECO_ROUTE_SCOPE is all or touched, not $eco_route_scope"
}

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Fillers, if the database has them, go and come back in the final stage.
remove_fillers

# Routed parasitics
# Extracted in a session of its own: extraction drops the router's patches
# from the database in memory (vt_swap.tcl), and the detailed route below
# then found about 800,000 violations over the whole bank (trial run 103)
# where it had only the new cells' nets to route.
set eco_spef [file rootname $::env(ODB_OUT)].spef
set extract_script [file rootname $::env(ODB_OUT)]_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(ODB_IN)"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $eco_spef"
close $script
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $extract_script >@ stdout 2>@ stderr
read_spef $eco_spef
read_sdc $::env(SDC)
puts "eco: port budgets from [get_full_name [lindex [at_mean_arrival clk] 3]] (clk)"
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_unrepaired_hold.rpt
report_worst_slack -min

# Setup margin first: cells on the paths with less than eco_setup_margin of
# setup slack at SS move one threshold flavour faster, where their output
# keeps 20 ps of hold and SLVT stays under 30% of the cells, as in
# vt_swap.tcl. A swap changes no wire. The margin covers the difference
# between this reading and sign-off's own extraction.
set eco_setup_margin 15
set eco_swap_hold_margin 20
unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_SL]
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr standard_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_limit [expr {int(0.30 * $standard_cells)}]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set margin_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  array unset seen
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
      -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![info exists seen($name)]} {
        set seen($name) 1
        lappend candidates [list $name [get_full_name $pin]]
      }
    }
  }
  set pass_swaps 0
  foreach candidate $candidates {
    lassign $candidate name pin_name
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    set master_name [get_property $cell ref_name]
    set new_name [string map $faster $master_name]
    set is_slvt [string match *_ASAP7_75t_SL $new_name]
    if {$new_name eq $master_name || ($is_slvt && $slvt_cells >= $slvt_limit)} {
      continue
    }
    if {[get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] slack_min] < $eco_swap_hold_margin} {
      continue
    }
    set new_master [[ord::get_db] findMaster $new_name]
    if {$new_master eq "NULL"} {
      continue
    }
    [sta::sta_to_db_inst $cell] swapMaster $new_master
    incr pass_swaps
    if {$is_slvt} {
      incr slvt_cells
    }
  }
  incr margin_swaps $pass_swaps
  read_spef $eco_spef
  if {!$pass_swaps} {
    break
  }
}
puts "eco: $margin_swaps cells swapped for $eco_setup_margin ps of setup margin, $slvt_cells SLVT of $standard_cells"
report_worst_slack -max

# What stands before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair
global_route -start_incremental -allow_congestion

# With ECO_SLEW_SHARE set (the top's last ECO, flow/route.mk), the nets whose
# pins are over that share of the SDC's 320 ps slew limit at SS are repaired
# first on the routed parasitics, with buffers and larger drivers. A cell
# that changes size leaves its place to the legaliser, and its nets are
# routed again with the new cells' nets.
set resized {}
if {[info exists ::env(ECO_SLEW_SHARE)]} {
  set_max_transition [expr {$::env(ECO_SLEW_SHARE) * 320}] [current_design]
  report_check_types -max_slew -violators -corner slow > $report_dir/eco_slew_before.rpt
  repair_design -slew_margin 0 -cap_margin 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: slew over [expr {int($::env(ECO_SLEW_SHARE) * 100)}]% of the limit, [llength $resized] cells resized"
}

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 20

# New cells keep a site free on each side, so that their neighbours' pins
# keep their access points (trial run 104 lost one, DRT-1231 below).
set new_names {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend new_names [$inst getName]
  }
}
if {[llength $new_names]} {
  set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
}
detailed_placement

# The new cells' nets lose their wires and are routed again.
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $resized {
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# With no new cell the database keeps its route.
if {![llength $new_cells]} {
  puts "eco: no new cells, the route stands"
  global_route -end_incremental
  report_design_area
  write_db $::env(ODB_OUT)
  exit
}
# Every other signal net loses its wires too and keeps its guides, so that
# the router takes up the whole database as in the base's own route.
# Rerouting only the new cells' nets stopped twice on a pin without access
# point (DRT-1231, runs 104 and 105); the whole route in trial run 113
# ended with no violation after seven passes. The clock nets keep their
# wires, so that the clock arrivals that the repair read stand.
set new_nets [dict size $touched]
if {$eco_route_scope eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $new_cells] new cells on $new_nets nets, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# A pin that the router finds without an access point (DRT-1231) stops it,
# on a net that no new cell touches. That net loses its wires too, and the
# route runs again, three times at most, or eight where only the new cells'
# nets are routed again.
set eco_route_attempts [expr {$eco_route_scope eq "all" ? 3 : 8}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -droute_end_iter $eco_droute_passes \
      -output_drc $report_dir/eco_drc.rpt \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt >= $eco_route_attempts || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  global_route -start_incremental -allow_congestion
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: route again without the wires of [$net getName] (pin $pin had no access point)"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
report_design_area
write_db $::env(ODB_OUT)
