# Top settings that break the routing layer, outline, keep-out, row and pin
# targets; the die is the one that grew past the outline (466.56 x 352.08 um)
set max_routing_layer M6
set min_routing_layer M2
set pin_plan [list west 0.10 0.90 {ing_* ring_* clk rst_n} south 0.30 0.70 {dsp_*}]
set keep_out 40.0
set keep_out_layers {M1 M2 M3}
set row_order {u_bank0 u_bank1 u_bank2 u_order u_bank3}
set mirrored {u_bank1 u_bank2}
set die_width 466.56
set die_height 352.08
