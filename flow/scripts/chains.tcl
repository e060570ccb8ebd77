# Scan chains stitched by location, one per clock domain: chain 0 on clk, chain 1 on ring_clk
source $::env(FLOW_DIR)/scripts/open.tcl

set chain_clocks {clk ring_clk}
set band_width 12.0

# Scan flops of each domain
foreach clock $chain_clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set domain([$inst getName]) $clock
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops($clock) $inst
    }
  }
}

foreach clock $chain_clocks chain {0 1} {
  # Vertical bands, walked up and down in turn
  set keyed {}
  foreach inst $flops($clock) {
    lassign [$inst getLocation] x y
    set band [expr {int($x / ($band_width * $dbu))}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  if {![llength $order]} {
    error "chains: no scan flops on $clock"
  }

  # A chain must not end on a synchroniser's first stage, whose output would
  # reach scan_out before it settles. Such a stage takes D from another clock.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set foreign 0
    foreach start [all_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $start]
      if {$cell ne "" && [info exists domain([get_full_name $cell])]
          && $domain([get_full_name $cell]) ne $clock} {
        set foreign 1
      }
    }
    if {!$foreign} {
      break
    }
  }
  if {$index < 0} {
    error "chains: every flop on $clock is a synchroniser stage"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # The chain starts at scan_in, or behind the last hardened block's scan_out
  # when this level has one, and ends at scan_out.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set head_net [$in_port getNet]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set head_net $old_net
      }
    }
    $out_port disconnect
    if {$old_net ne $head_net} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
  }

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

write_db $::env(ODB_OUT)
