# Context bank floorplan

set utilisation 0.46
set max_routing_layer M6
set hardened_blocks {}
set macro_views [list \
  [list $platform/lef/fakeram_256x128.lef $platform/lib/NLDM/fakeram_256x128.lib] \
  [list $platform/lef/fakeregfile_128x64.lef $platform/lib/NLDM/fakeregfile_128x64.lib]]

# Line RAMs in two columns with their pins facing the logic between them
set column_master fakeram_256x128
set column_stack 2
set macro_halo 2.16
set min_channel 20.0

# The north band above the columns holds the context queue and its port
# chains, the south band the AXI and event ports. With a port flop on every
# pin bit the south band overflowed more than the north (9,705 against 4,400
# in run 53), and a larger south share took the global route's overflow from
# 14,119 to 5,662 (trial run 57).
set south_band_share 0.45

# The tag regfile sits at the north end of the channel, next to the context pins.
set north_end_master fakeregfile_128x64

# Line RAM i holds bytes 16i to 16i+15 of a line, and a 256-bit beat takes
# bytes 0 to 31 or 32 to 63. With RAMs 0 and 2 in the west column, every bit
# of a beat, of the fill and release buffers and of the context lives beside
# one column, and its pins stand on that column's half of the edge.
set column_order {0 2 1 3}

# Pins: side, span along the edge as fractions (west to east, south to north), ports
set pin_plan [list \
  north 0.005 0.144 {lst_* rpl_* ctx_ready ctx_pop} \
  north 0.144 0.282 {rls_data[0:127] rls_mask[0:15]} \
  north 0.282 0.495 {ctx_data[0:127] ctx_data[256:383]} \
  north 0.505 0.580 {ctx_valid ctx_desc* ctx_way ctx_set* ctx_unlocked ctx_error} \
  north 0.580 0.830 {ctx_data[128:255] ctx_data[384:511]} \
  north 0.830 0.995 {rls_data[128:255] rls_mask[16:31] rls_*} \
  south 0.005 0.105 {evt_*} \
  south 0.105 0.295 {r_data[0:127] r_valid r_entry* r_resp* r_last b_*} \
  south 0.295 0.470 {w_data[0:127]} \
  south 0.470 0.530 {clk rst_n ring_clk ring_rst_n ring_in* ring_out* scan_* init_done} \
  south 0.530 0.716 {w_data[128:255] w_*} \
  south 0.716 0.898 {r_data[128:255]} \
  south 0.898 0.995 {ar_* aw_*}]

# Scan chains walk each clock branch in turn (flow/scripts/chains.tcl): at the
# tree stage that halved the hold misses here.
set chain_by_clock_branch 1
