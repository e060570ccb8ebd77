# Closure of the routed top in sign-off's readings, by threshold swaps only
# The flow times the top at SS and FF in one session, with margins of its own
# at the end of the SDC. Sign-off reads one corner per session and without
# those margins, and the port budgets count from the register nearest the
# mean clock arrival at that corner. On run 160's layout the flow's
# register launched the inputs at 800.4 ps and sign-off's at 856.0 ps, and
# the 62 paths from axi_wready into the W register, +29.5 ps in the flow's
# reading, missed setup by 26.0 ps in sign-off's (run 161). The same run had
# 27 register clock pins over the 60 ps slew of the TT corner, 3 port
# registers over the port skew at SS, and 3 pins over the 320 ps slew.
#
# This stage reads the routed top as sign-off does, one corner per session
# (flow/acs/close_read.tcl for FF and TT), in three steps. A swap keeps the
# footprint and pins, so no wire changes.
#  1. Clock buffers: the drivers of clock pins near the TT clock slew limit,
#     and the buffers up to close_clock_levels above late port registers,
#     move one flavour faster. If hold at FF then misses at an endpoint that
#     met it before, these swaps are undone.
#  2. Data cells: the cells of setup paths with less than close_setup_margin
#     at SS (close_input_setup_margin on paths from an input port or from or
#     to a partition's pin, for flat timing), and the drivers of standard cells' input pins near the slew
#     limit at SS, move one flavour faster where their output keeps
#     close_hold_margin of hold at FF in both modes, and two where it keeps
#     twice that. If hold then misses at an endpoint that met it before, the
#     data swaps in that endpoint's fan-in cone are undone.
#  3. Hold that the layout misses by itself: the hold ECO's repair reads the
#     clock nets that flow/acs/repeaters.tcl changed without their wires.
#     The last close_hold_cells cells of each missing path move one flavour
#     slower where their output keeps close_hold_setup_keep of setup at SS,
#     or one cell where it keeps close_hold_setup_last, for up to three
#     rounds.
#
# The stage environment sets SIGNOFF_MODE and CORNERS=slow, so this session
# reads the functional SDC at SS as sign-off does.
set ::clock_tree_built 1

set close_setup_margin 10
set close_input_setup_margin 80
set close_hold_margin 15
set close_hold_setup_keep 30
set close_hold_setup_last 12
set close_hold_cells 3
set close_slew_share 0.95
set close_signal_slew_ps 320
set close_clock_slew_ps 60
set close_port_skew_share 0.85
set close_clock_levels 3
set close_slvt_share 0.30

# Clocks only until the parasitics are in
set flow_sdc $::env(SDC)
set work [file rootname $::env(ODB_OUT)]
set clocks_sdc ${work}_clocks.sdc
set file [open $clocks_sdc w]
foreach line [split [exec cat $flow_sdc] "\n"] {
  if {[string match create_clock* $line]} {
    puts $file $line
  }
}
puts $file {set_propagated_clock [all_clocks]}
close $file
set ::env(CLOSE_CLOCKS_SDC) $clocks_sdc
set ::env(SDC) $clocks_sdc
source $::env(FLOW_DIR)/scripts/open.tcl
set ::env(SDC) $flow_sdc

set report_dir $::env(FLOW_BUILD)/$level/reports
file mkdir $report_dir
set shift_sdc [file join [file dirname $flow_sdc] ${level}_shift.sdc]
if {![file exists $shift_sdc]} {
  error "close: no shift-mode SDC at $shift_sdc"
}

# Routed parasitics, extracted in a session of their own (flow/scripts/eco_hold.tcl)
set spef ${work}.spef
set extract_script ${work}_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(ODB_IN)"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $script "write_spef $spef"
close $script
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $extract_script >@ stdout 2>@ stderr
set ::env(CLOSE_SPEF) $spef
read_spef $spef
read_sdc $flow_sdc
puts "close: port budgets at SS from [get_full_name [lindex [at_mean_arrival clk] 3]]"

# A reading at one corner in a session of its own; returns its output file
set reading_count 0
proc reading {db corner sdc task args} {
  set out $::work.read[incr ::reading_count].txt
  set saved [list $::env(ODB_IN) $::env(CORNERS)]
  set ::env(ODB_IN) $db
  set ::env(CORNERS) $corner
  set ::env(CLOSE_MODE_SDC) $sdc
  set ::env(CLOSE_TASK) $task
  set ::env(CLOSE_OUT) $out
  foreach {name value} $args {
    set ::env($name) $value
  }
  set failed [catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
    $::env(FLOW_DIR)/acs/close_read.tcl >@ stdout 2>@ stderr} message]
  lassign $saved ::env(ODB_IN) ::env(CORNERS)
  if {$failed || ![file exists $out]} {
    error "close: the $task reading at $corner failed: $message"
  }
  return $out
}

proc lines_of {file kind} {
  set found {}
  foreach line [split [exec cat $file] "\n"] {
    if {[lindex $line 0] eq $kind} {
      lappend found [lrange $line 1 end]
    }
  }
  return $found
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc signal_slew_pins {limit} {
  set_max_transition $limit [current_design]
  set report $::work.slew.rpt
  report_check_types -max_slew -violators > $report
  set pins {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

puts "close: before, in sign-off's functional reading at SS"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/close_unrepaired_setup.rpt

# Standard cells and the SLVT share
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
set slvt_limit [expr {int($close_slvt_share * $standard_cells)}]
puts "close: $standard_cells standard cells, $slvt_cells SLVT, at most $slvt_limit"

# Swaps go into a fresh copy of the routed database (flow/scripts/vt_swap.tcl:
# a database that has been through extraction loses the router's patches),
# and into this session's database, whose timing then reads the parasitics
# again (vt_swap.tcl: a swap under SPEF leaves the timer's figures off).
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(ODB_IN)
set routed_block [[$routed getChip] getBlock]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped [dict create]
proc set_master {inst name} {
  [$::routed_block findInst $inst] swapMaster [$::routed findMaster $name]
  [$::block findInst $inst] swapMaster [[ord::get_db] findMaster $name]
}
proc swap {inst kind reason {steps 1} {map ""}} {
  if {$map eq ""} {
    set map $::faster
  }
  set db_inst [$::routed_block findInst $inst]
  if {$db_inst eq "NULL" || [dict exists $::swapped $inst]} {
    return 0
  }
  set old [[$db_inst getMaster] getName]
  set new $old
  for {set step 0} {$step < $steps} {incr step} {
    set new [string map $map $new]
  }
  set is_slvt [string match *_ASAP7_75t_SL $new]
  if {$new eq $old || ($is_slvt && $::slvt_cells >= $::slvt_limit) || [$::routed findMaster $new] eq "NULL"} {
    return 0
  }
  set_master $inst $new
  dict set ::swapped $inst [list $kind $old $new $reason]
  if {$is_slvt && ![string match *_ASAP7_75t_SL $old]} {
    incr ::slvt_cells
  }
  if {!$is_slvt && [string match *_ASAP7_75t_SL $old]} {
    incr ::slvt_cells -1
  }
  return 1
}
proc unswap {inst} {
  lassign [dict get $::swapped $inst] kind old new
  set_master $inst $old
  if {[string match *_ASAP7_75t_SL $new] && ![string match *_ASAP7_75t_SL $old]} {
    incr ::slvt_cells -1
  }
  if {![string match *_ASAP7_75t_SL $new] && [string match *_ASAP7_75t_SL $old]} {
    incr ::slvt_cells
  }
  dict unset ::swapped $inst
}
proc retime {} {
  read_spef $::spef
}

# Hold at FF in both modes on the database as it stands: the hold slack at
# each listed pin, and the endpoints that miss
set trial ${work}_trial.odb
set miss_paths [dict create]
proc hold_reading {pins_file} {
  set ::miss_paths [dict create]
  odb::write_db $::routed $::trial
  set slacks [dict create]
  set misses {}
  set worst 1e6
  foreach sdc [list $::flow_sdc $::shift_sdc] {
    set out [reading $::trial fast $sdc hold CLOSE_PINS $pins_file]
    foreach entry [lines_of $out pin] {
      lassign $entry pin slack
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
    foreach entry [lines_of $out miss] {
      lappend misses [lindex $entry 0]
      dict set ::miss_paths [lindex $entry 0] [lrange $entry 2 end]
    }
    foreach entry [lines_of $out worst] {
      set worst [expr {min($worst, [lindex $entry 0])}]
    }
  }
  return [list $slacks [lsort -unique $misses] $worst]
}

# Hold as the layout stands
lassign [hold_reading /dev/null] slacks layout_misses worst
puts "close: hold at FF [format %.1f $worst] ps before any swap, [llength $layout_misses] endpoints miss"

# 1. Clock buffers
# Drivers of clock pins near the TT clock slew limit
set clock_candidates [dict create]
set typical [reading $::env(ODB_IN) typical $flow_sdc slew CLOSE_SLEW_PS [expr {$close_slew_share * $close_clock_slew_ps}]]
foreach entry [lines_of $typical slew] {
  lassign $entry pin slew driver
  dict set clock_candidates $driver "clock_slew $pin [format %.1f $slew]"
}
puts "close: [llength [lines_of $typical slew]] clock pins over [expr {$close_slew_share * $close_clock_slew_ps}] ps at TT, [dict size $clock_candidates] drivers"

# Port registers whose clock comes late at SS against the mean of their own
# clock: the buffers up their clock path. Port registers are as in
# flow/acs/late_ports.tcl.
source $::env(FLOW_DIR)/acs/late_ports.tcl
set output_starts [late_port_output_starts]
set late_ports 0
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set port_limit [expr {$close_port_skew_share * 0.05 * [get_property [get_clocks $clock] period]}]
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    # arrival_max_rise carries the late derate; sign-off's latency is midway
    # between the early and late derates
    set arrival [expr {$arrival * 1.0 / 1.05}]
    if {$arrival - $mean <= $port_limit} {
      continue
    }
    set cell [get_cells -of_objects $clock_pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    if {![dict exists $output_starts [get_full_name $cell]] && ![late_port_from_input $cell]} {
      continue
    }
    incr late_ports
    set iterm [sta::sta_to_db_pin $clock_pin]
    for {set level 0} {$level < $close_clock_levels} {incr level} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      dict set clock_candidates [$inst getName] "port_skew [get_full_name $cell] [format %.1f [expr {$arrival - $mean}]]"
      set iterm [$inst findITerm A]
    }
  }
}
puts "close: $late_ports port registers over [expr {$close_port_skew_share * 100}]% of their clock's port skew limit after its mean at SS"

dict for {inst reason} $clock_candidates {
  swap $inst clock $reason
}
retime
lassign [hold_reading /dev/null] slacks misses worst
set misses [lmap miss $misses {if {$miss in $layout_misses} continue; set miss}]
puts "close: [dict size $swapped] clock buffers swapped; hold at FF [format %.1f $worst] ps, [llength $misses] endpoints miss that met it before"
if {[llength $misses]} {
  puts "close: the clock buffers' swaps are undone"
  foreach inst [dict keys $swapped] {
    unswap $inst
  }
  retime
}

# 2. Data cells
# Setup at SS. Paths from the input ports take a larger margin: flat timing
# counts their budget from the register nearest the mean arrival over the
# whole hierarchy, a bank register at 896.6 ps in run 162 against sign-off's
# 856.0, and missed by 66.7 ps where sign-off missed by 26.0. So do paths
# that start or end at a partition's pin, which sign-off times on the
# partition's model: flat timing found -12.8 ps from the ingress queue's
# count into bank 3's event port on run 168's layout (run 172), a path that
# sign-off's reading had over 10 ps, and 76 ps apart from it in run 151.
set data_candidates [dict create]
set setup_paths 0
proc on_partition {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}
foreach path_end [find_timing_paths -path_delay max -slack_max $close_input_setup_margin \
    -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $path_end slack] >= $close_setup_margin && ![get_property $start is_port] \
      && ![on_partition $start] && ![on_partition $end]} {
    continue
  }
  incr setup_paths
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $data_candidates $inst]} {
      dict set data_candidates $inst [list [get_full_name $pin] setup]
    }
  }
}
puts "close: $setup_paths endpoints under $close_setup_margin ps of setup at SS, or $close_input_setup_margin ps from an input or a partition's pin"

# Signal slew at SS: the driver of each standard cell's input pin near the
# limit, as in flow/acs/repeaters.tcl
set slew_pins [signal_slew_pins [expr {$close_slew_share * $close_signal_slew_ps}]]
set slew_drivers 0
foreach name $slew_pins {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set inst [[$driver getInst] getName]
  if {![dict exists $data_candidates $inst]} {
    dict set data_candidates $inst [list "[string map {\\ {}} $inst]/[[$driver getMTerm] getName]" slew]
    incr slew_drivers
  }
}
puts "close: $slew_drivers drivers of input pins over [expr {int($close_slew_share * 100)}]% of the slew limit at SS"

# Hold at FF in both modes at the candidates' outputs
set pins_file ${work}.pins.txt
set file [open $pins_file w]
dict for {inst entry} $data_candidates {
  puts $file [lindex $entry 0]
}
close $file
lassign [hold_reading $pins_file] hold_slack base_misses worst
puts "close: hold at FF [format %.1f $worst] ps before the data swaps, [llength $base_misses] endpoints miss"

# A cell moves two flavours where its output has twice the hold margin, and
# one where it has the margin.
set held 0
set data_swaps 0
dict for {inst entry} $data_candidates {
  lassign $entry pin reason
  if {![dict exists $hold_slack $pin] || [dict get $hold_slack $pin] < $close_hold_margin} {
    incr held
    continue
  }
  set steps [expr {[dict get $hold_slack $pin] >= 2 * $close_hold_margin ? 2 : 1}]
  incr data_swaps [swap $inst data $reason $steps]
}
retime
puts "close: [dict size $data_candidates] data cells, $held kept for hold, $data_swaps swapped, $slvt_cells SLVT"

# Hold again, with the data swaps in the new misses' fan-in undone
proc new_misses {misses} {
  return [lmap miss $misses {if {$miss in $::base_misses} continue; set miss}]
}
lassign [hold_reading /dev/null] slacks misses worst
set misses [new_misses $misses]
if {[llength $misses]} {
  puts "close: [llength $misses] new hold misses at FF; the data swaps in their fan-in are undone"
  set ends {}
  foreach miss $misses {
    set end [get_pins -quiet [escaped $miss]]
    if {$end eq ""} {
      set end [get_ports [escaped $miss]]
    }
    lappend ends $end
  }
  foreach name [lmap cell [get_fanin -to $ends -flat -only_cells] {[sta::sta_to_db_inst $cell] getName}] {
    if {[dict exists $swapped $name] && [lindex [dict get $swapped $name] 0] eq "data"} {
      unswap $name
    }
  }
  retime
  lassign [hold_reading /dev/null] slacks misses worst
  set misses [new_misses $misses]
  if {[llength $misses]} {
    error "close: [llength $misses] new hold misses at FF after the undoing, first [lindex $misses 0]"
  }
}
puts "close: hold at FF [format %.1f $worst] ps with the swaps, [llength $base_misses] endpoints missed before them"

# 3. Hold that the layout misses by itself
# The hold ECO's repair read the clock nets that flow/acs/repeaters.tcl
# changed without their wires. Where hold still misses at FF, the last cells
# of each missing path move one flavour slower, where their output keeps
# close_hold_setup_keep of setup at SS, up to three rounds.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [hold_reading /dev/null] slacks misses worst
  if {![llength $misses]} {
    break
  }
  set round_swaps 0
  # Up to close_hold_cells cells that keep close_hold_setup_keep of setup,
  # and where none does, one cell that keeps close_hold_setup_last (in run
  # 168 the last miss, an AXI input path, had no cell with 30 ps to spare).
  # Each round is timed again before the next.
  dict for {miss outputs} $miss_paths {
    set taken 0
    foreach keep [list $close_hold_setup_keep $close_hold_setup_last] limit [list $close_hold_cells 1] {
      foreach name [lreverse $outputs] {
        if {$taken >= $limit} {
          break
        }
        set pin [get_pins -quiet [escaped $name]]
        if {$pin eq ""} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $keep} {
          continue
        }
        set inst [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $swapped $inst]} {
          continue
        }
        if {[swap $inst hold "hold $miss"  1 $slower]} {
          incr taken
          incr round_swaps
        }
      }
      if {$taken} {
        break
      }
    }
  }
  retime
  incr hold_swaps $round_swaps
  puts "close: hold round $round, [llength $misses] endpoints miss (worst [format %.1f $worst] ps), $round_swaps cells one flavour slower"
  if {!$round_swaps} {
    break
  }
}
lassign [hold_reading /dev/null] slacks misses worst
puts "close: hold at FF [format %.1f $worst] ps, [llength $misses] endpoints miss, after $hold_swaps slower cells"

# What was swapped, and the result at SS
set file [open $report_dir/close_swaps.rpt w]
dict for {inst entry} $swapped {
  puts $file "$inst $entry"
}
close $file
puts "close: after, [dict size $swapped] cells swapped, $slvt_cells SLVT of $standard_cells"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/close_setup.rpt
set slew_left {}
foreach name [signal_slew_pins $close_signal_slew_ps] {
  set pin [get_pins -quiet [escaped $name]]
  if {$pin ne "" && [get_property $pin direction] eq "input" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend slew_left $name
  }
}
puts "close: [llength $slew_left] standard cells' input pins over the slew limit at SS: [lrange $slew_left 0 9]"
odb::write_db $routed $::env(ODB_OUT)
file delete $trial
set typical [reading $::env(ODB_OUT) typical $flow_sdc slew CLOSE_SLEW_PS $close_clock_slew_ps]
puts "close: [llength [lines_of $typical slew]] clock pins over $close_clock_slew_ps ps at TT after the swaps"
