# Scan chains stitched by location, one per clock domain: chain 0 on clk, chain 1 on ring_clk
source $::env(FLOW_DIR)/scripts/open.tcl

set chain_clocks {clk ring_clk}
set band_width 12.0

# Scan flops of each domain
foreach clock $chain_clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[info exists domain([$inst getName])]} {
      error "chains: [$inst getName] is clocked by $domain([$inst getName]) and $clock"
    }
    set domain([$inst getName]) $clock
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops($clock) $inst
    }
  }
}

# A chain must not end on a synchroniser's first stage, whose output would
# reach scan_out before it settles. We take as such any flop with a flop of
# another clock in its input cone, a few gates deep.
proc first_stage {inst clock} {
  global domain
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[info exists domain([$driver getName])]} {
          if {$domain([$driver getName]) ne $clock} {
            return 1
          }
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

foreach clock $chain_clocks chain {0 1} {
  if {![llength $flops($clock)]} {
    error "chains: no scan flops on $clock"
  }

  # The chain starts at scan_in, or behind the last hardened block's scan_out
  # when this level has one, and ends at scan_out.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set head_net [$in_port getNet]
  set head_box [$in_port getBBox]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set head_net $old_net
        set head_box [$iterm getBBox]
      }
    }
    $out_port disconnect

    # Synthesis holds scan_out low through a tie and a buffer. Both go with
    # their nets, or the written netlist keeps a second driver on a net of the
    # port's name, and the shift simulation reads X where the chain drives 1.
    set net [expr {$old_net ne $head_net ? $old_net : "NULL"}]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} {
        break
      }
      set input [expr {[string match TIE* $master] ? "NULL" : [[$driver findITerm A] getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }

  # The flops nearest the two ends come first and last, so that the scan
  # ports' paths stay inside their budget. The last must not be a first stage.
  set out_box [$out_port getBBox]
  set to_out {}
  set to_in {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    lappend to_out [list [expr {abs($x - [$out_box xMin]) + abs($y - [$out_box yMin])}] $inst]
    lappend to_in [list [expr {abs($x - [$head_box xMin]) + abs($y - [$head_box yMin])}] $inst]
  }
  set last ""
  foreach item [lsort -integer -index 0 $to_out] {
    if {![first_stage [lindex $item 1] $clock]} {
      set last [lindex $item 1]
      break
    }
  }
  if {$last eq ""} {
    error "chains: every flop on $clock is a synchroniser stage"
  }
  set first ""
  foreach item [lsort -integer -index 0 $to_in] {
    if {[lindex $item 1] ne $last} {
      set first [lindex $item 1]
      break
    }
  }

  # The rest in vertical bands, walked up and down in turn. Where the level
  # sets chain_by_clock_branch, the flops behind one clock gate, or on the
  # ungated clock, follow each other: each branch is walked in bands, and the
  # branches in the same walk by their centre. Links between branches meet
  # the skew of the gated and ungated trees; in the order partition that
  # ordering halved the hold misses at the tree stage (1,735 to 897
  # endpoints) and cut its hold buffers from 2,314 to 1,377.
  set members [dict create]
  foreach inst $flops($clock) {
    if {$inst eq $first || $inst eq $last} {
      continue
    }
    set branch port
    if {[info exists chain_by_clock_branch] && $chain_by_clock_branch} {
      set clock_net [[$inst findITerm CLK] getNet]
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set branch [[$iterm getInst] getName]
        }
      }
    }
    dict lappend members $branch $inst
  }
  set branches {}
  dict for {branch insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set band [expr {int($x / ($band_width * $dbu))}]
    lappend branches [list $band [expr {$band % 2 ? -$y : $y}] $branch]
  }
  set order {}
  if {$first ne ""} {
    lappend order $first
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $branches]] {
    set keyed {}
    foreach inst [dict get $members [lindex $entry 2]] {
      lassign [$inst getLocation] x y
      set band [expr {int($x / ($band_width * $dbu))}]
      set key [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $band $key $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  puts "chains: chain $chain on $clock walks [llength $branches] clock branches"
  lappend order $last

  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  $out_port connect $previous
  puts "chains: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
}

# Scan enable tree: SE pins binned by location, a buffer per bin, and the
# buffers binned again until a few are left for the port to drive.
proc buffer_level {loads bin_um master prefix} {
  global block dbu
  set bins [dict create]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {int($x / ($bin_um * $dbu))}],[expr {int($y / ($bin_um * $dbu))}]" $iterm
  }
  set drivers {}
  set index 0
  dict for {key members} $bins {
    set net [odb::dbNet_create $block ${prefix}_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads $iterm
}
foreach clock $chain_clocks {
  foreach inst $flops($clock) {
    lappend loads [$inst findITerm SE]
  }
}
set tree_level 0
foreach bin_um {6 24 96} master {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
  set count [llength $loads]
  set loads [buffer_level $loads $bin_um $master scan_enable_$tree_level]
  puts "chains: scan_en tree level $tree_level, $count loads under [llength $loads] buffers"
  incr tree_level
}
foreach iterm $loads {
  $iterm connect $enable_net
}

global_connect
write_db $::env(ODB_OUT)
