# Top floorplan

set max_routing_layer M7
set hardened_blocks {acs_bank acs_order}
set macro_views {}

# Die and strips. The die is the outline fixed at RTL freeze, 4:3 with the
# long side east-west (floorplan document, "Outlines"). The row of partitions
# and its five channels take their width from it, the west strip what is left
# (the floorplan stops below west_strip_min), and the north and south strips
# share what the row and its two channels leave of the height.
set die_width 464.40
set die_height 349.92
set aspect 0.75
set west_strip_min 18.0
set north_share 0.55
set north_strip_min 45.0
set south_strip_min 35.0
set strip_utilisation_max 0.50

# The placer's congestion estimate counts every net that crosses a partition
# as if it had M1 to M6 there, inflated the top's cells by 137% and diverged
# (GPL-0305). The top's congestion is judged at global routing instead.
set place_routability 0

# Keep-out for the chip's process and voltage monitor, at the north-east corner
set keep_out 45.0
set keep_out_layers {M1 M2 M3 M4}

# Every bank stands upright. Mirrored, banks 1 and 3 would bring each pair's
# context pins together over their channel, but their M3 pins then stand
# half a track off the top's M3 grid, and pin access stopped on them
# (DRT-0073 on u_bank1/ar_credit).
set row_order {u_bank0 u_bank1 u_order u_bank2 u_bank3}
set mirrored {}

# Pins: dispatch and release over the north edge west of the keep-out, AXI
# centred on the south edge, everything else on the west edge. The 892
# dispatch and release pins on 93 um of edge (0.104 um apart) left 855 router
# violations among them (run 46). Spread over 0.03 to 0.88 of the edge, they
# routed without overflow (trial runs 54 and 77). In trials 54 and 58 the
# dispatch outputs then missed by up to 343 ps, because the EVENTS_OUT count's
# adder shared the dispatch gate's inverter across the partition row. The
# count now takes a registered copy of dsp_valid.
set pin_plan [list \
  north 0.03 0.88 {dsp_* rel_*} \
  south 0.25 0.75 {axi_*} \
  west 0.30 0.45 {ing_*} \
  west 0.46 0.54 {clk rst_n ring_clk ring_rst_n scan_*} \
  west 0.55 0.62 {ring_*}]

# Power straps. M7 runs over the partitions as well.
set strap_pitch_m7 10.8
