# Clock tree, timing repair at both corners with the tree built, and legalisation
source $::env(FLOW_DIR)/scripts/open.tcl

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir

# Spare cells are dont_touch, which global_connect skips, so their supply
# pins are joined here with the flag lifted for a moment.
set spares [get_cells -quiet spare_*]
unset_dont_touch $spares
global_connect
foreach spare $spares {
  if {![string match SDFH* [get_property $spare ref_name]]} {
    set_dont_touch $spare
  }
}

# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# and above, so we estimate it as M5.
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder would give the memories a macro branch of their own, which
# clocks them well ahead of the flops around them. They are cut off here and
# joined to the register tree once it is built.
# Hardened partitions stay on the tree, where the builder allows for the
# insertion delay that their timing views give.
set memory_masters {}
foreach view $macro_views {
  lappend memory_masters [file rootname [file tail [lindex $view 0]]]
}
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend memory_clocks [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
}

# Tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Root buffers beside the clock pins
# The builder puts each root buffer at the middle of its sinks, so the
# port's own driver sees the whole wire from the pin. In the bank that put
# 100 ps on the port net alone, outside any reconvergence credit of the
# port paths. Moved beside the pin, the root buffer drives that wire.
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set pin_x [expr {min(max($pin_x, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $pin_x $pin_y
      puts "cts: [$inst getName] moved beside $port"
    }
  }
}
detailed_placement

# A net's way back to its clock port, or empty when a clock gate or any
# cell other than a buffer or inverter stands between them
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Memories onto the register tree
# Each memory takes the leaf net of the nearest flop that is fed from the
# same clock port without a clock gate between.
foreach entry $memory_clocks {
  lassign $entry pin old_net
  set port [[lindex [$old_net getBTerms] 0] getName]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  set leaf ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {$net ne "NULL" && [ungated_port $net] eq $port} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "cts: no ungated flop on $port for [[$pin getInst] getName]"
  }
  $pin connect $leaf
  puts "cts: [[$pin getInst] getName] on [$leaf getName]"
}

# Constraints with the tree built
# The port delays now count from the mean arrival at the registers, which
# the SDC finds only once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair at both corners
# Input port flops miss hold at FF by about 27 ps against the mean clock
# edge, and a buffer that adds 12 ps there costs 35 ps at SS, inside the
# port's 250 ps. A hold margin of 12 ps doubled the order partition's hold
# buffers (3,922) and left setup at -36 ps, so the margin stays small and
# the last hold misses are mended on the routed database. Setup is repaired
# again once the hold buffers are legalised.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 25 -skip_last_gasp
repair_timing -hold -hold_margin 5

# Legalisation, and setup again
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 25 -skip_last_gasp -skip_buffer_removal
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(ODB_OUT)
