# Top settings that break the routing layer target
set max_routing_layer M6
set min_routing_layer M2
set pin_plan [list west 0.10 0.90 {ing_* ring_* clk rst_n} south 0.30 0.70 {dsp_*}]
set keep_out 40.0
set keep_out_layers {M1 M2 M3}
set row_order {u_bank0 u_bank1 u_bank2 u_order u_bank3}
set mirrored {u_bank1 u_bank2}
