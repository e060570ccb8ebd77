# Top settings that break the routing layer target
set max_routing_layer M6
set min_routing_layer M2
set pin_plan [list west 0.10 0.90 {ing_* ring_* clk rst_n} south 0.30 0.70 {dsp_*}]
