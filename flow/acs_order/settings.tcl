# Order partition floorplan

set utilisation 0.50
set max_routing_layer M6
set hardened_blocks {}
set macro_views [list \
  [list $platform/lef/fakeram_256x64.lef $platform/lib/NLDM/fakeram_256x64.lib]]

# List RAMs in two columns with their pins facing the logic between them
set column_master fakeram_256x64
set column_stack 2
set macro_halo 2.16
set min_channel 20.0
set south_band_share 0.5
set north_end_master {}

# Banks 0 and 1 stand to the west, banks 2 and 3 to the east, so each bank's
# slice of the per-bank buses goes to the half of the north edge on its side.
foreach half {west east} banks {{0 1} {2 3}} {
  set ports($half) {}
  foreach bank $banks {
    foreach port {lst_valid lst_pop lst_all lst_credit ctx_ready ctx_pop rpl_want rpl_grant rpl_valid} {
      lappend ports($half) "$port\[$bank\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend ports($half) "lst_slot\[[expr {4 * $bank + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend ports($half) "lst_desc\[[expr {64 * $bank + $bit}]\]"
    }
  }
}

set pin_plan [list \
  north 0.02 0.40 $ports(west) \
  north 0.41 0.59 {rpl_slot* rpl_desc* dsp_credit} \
  north 0.60 0.98 $ports(east) \
  south 0.40 0.60 {clk rst_n ring_clk ring_rst_n ring_in* ring_out* scan_* init_done ing_hold}]

# Scan chains walk each clock branch in turn (flow/scripts/chains.tcl): at the
# tree stage that halved the hold misses here.
set chain_by_clock_branch 1

# The port cells under the north edge packed their band full, and the router
# left 1,497 violations there on M2 (run 28), so the band is filled to half.
set port_band_fill 0.5
