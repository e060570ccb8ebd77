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

# Line RAMs 0 and 1 hold the low half of every line, so the context bits
# that they read have their pins on the west half of the north edge, beside
# the west column's pins. A beat's bit k meets line bits k and k+256, one in
# each column, so the R, W and release data take the edges over the channel,
# in groups of 16 R and W bits that share their fill slices. The east range
# ends at 0.776, since the east column starts at 66.96 um, 0.777 of the width,
# and pins placed up to 0.780 stood over the RAM's edge (run 244).
set pin_plan [list \
  north 0.005 0.250 {ctx_data[0:255]} \
  north 0.250 0.390 {lst_* rpl_* ctx_ready ctx_pop} \
  north 0.390 0.667 {rls_data* rls_mask*} \
  north 0.667 0.750 {rls_* ctx_valid ctx_desc* ctx_way ctx_set* ctx_unlocked ctx_error} \
  north 0.750 0.995 {ctx_data[256:511]} \
  south 0.005 0.220 {evt_* r_valid r_entry* r_resp* r_last b_*} \
  south 0.220 0.486 {r_data[0:15] w_data[0:15] r_data[16:31] w_data[16:31] r_data[32:47] w_data[32:47] r_data[48:63] w_data[48:63] r_data[64:79] w_data[64:79] r_data[80:95] w_data[80:95] r_data[96:111] w_data[96:111] r_data[112:127] w_data[112:127]} \
  south 0.486 0.514 {clk rst_n ring_clk ring_rst_n ring_in* ring_out* scan_* init_done} \
  south 0.514 0.776 {r_data[128:143] w_data[128:143] r_data[144:159] w_data[144:159] r_data[160:175] w_data[160:175] r_data[176:191] w_data[176:191] r_data[192:207] w_data[192:207] r_data[208:223] w_data[208:223] r_data[224:239] w_data[224:239] r_data[240:255] w_data[240:255]} \
  south 0.776 0.995 {w_valid w_last w_credit ar_* aw_*}]

# Port chains fill the rows along each edge to 55%, dealt out over as many
# rows as that takes, and other cells stay out of those rows during the
# second global placement (flow/scripts/port_chains.tcl). Packed into the
# rows along the edge, the chains and port buffers filled them to 92 to 97%
# (run 69), and the detailed route did not converge there (run 79).
set port_band_fill 0.55

# Scan chains walk each clock branch in turn (flow/scripts/chains.tcl): at the
# tree stage that halved the hold misses here.
set chain_by_clock_branch 1
