# Settings shared by every level

set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_tags {L R}

# SLVT is read everywhere but used only by the threshold swap on the routed
# database (flow/scripts/vt_swap.tcl), which keeps it under its share.
set swap_vt_tags {SL}

# Partitions stand in one row at the top, so they share one height.
set partition_height 211.68
set channel_width 10.0

# Die edge to core, wider than a pin so that pins never touch a strap
set core_margin 1.08

# Cells the resizer must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 1.08

# Routing layers and pin layers
set min_routing_layer M2
set pin_layers_horizontal M4
set pin_layers_vertical {M3 M5}

# Placement
set place_density 0.62
set place_routability 1
set port_band_fill 1.0
set port_isolation_buffer BUFx2_ASAP7_75t_R
set spare_fraction 0.01

# Power straps in the partitions
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
