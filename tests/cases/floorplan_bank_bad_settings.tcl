# Bank settings that break the floorplan targets
set utilisation 0.60
set max_routing_layer M7
set min_routing_layer M2
set pin_plan [list \
  south 0.02 0.40 {ctx_valid ctx_data*} \
  north 0.50 0.99 {ar_* aw_*}]
