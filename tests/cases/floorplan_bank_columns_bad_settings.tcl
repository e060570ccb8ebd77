# Bank settings with the context bits on the wrong half and beat data over a column
set utilisation 0.46
set max_routing_layer M6
set min_routing_layer M2
set pin_plan [list \
  north 0.005 0.400 {ctx_data[256:511] lst_* rpl_* ctx_ready ctx_pop} \
  north 0.400 0.500 {ctx_data[0:255]} \
  north 0.500 0.995 {rls_* ctx_*} \
  south 0.005 0.300 {r_data* w_data*} \
  south 0.300 0.995 {evt_* r_* b_* w_* ar_* aw_* clk rst_n ring_* scan_* init_done}]
