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

# Pins: side, span along the edge as fractions (west to east, south to north), ports
set ctx_ports {ctx_valid ctx_desc* ctx_data* ctx_way ctx_set* ctx_unlocked ctx_error}
set pin_plan [list \
  north 0.005 0.165 {lst_* rpl_* ctx_ready ctx_pop} \
  north 0.170 0.495 {rls_*} \
  north 0.505 0.995 $ctx_ports \
  south 0.02 0.12 {evt_*} \
  south 0.13 0.42 {r_* b_*} \
  south 0.43 0.57 {clk rst_n ring_clk ring_rst_n ring_in* ring_out* scan_* init_done} \
  south 0.58 0.66 {ar_* aw_*} \
  south 0.67 0.99 {w_*}]

# Scan chains walk each clock branch in turn (flow/scripts/chains.tcl): at the
# tree stage that halved the hold misses here.
set chain_by_clock_branch 1
