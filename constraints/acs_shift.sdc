# Scheduler top, scan shift mode
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4.0 [all_outputs]

# scan enable
# The tester changes scan_en from 1,500 to 5,000 ps after a rising edge of the
# shift clocks, which run in phase at the pins (integration notes, "Clocks").
# The mean arrival at the registers lies between 0 and 1,000 ps after the pin
# at every corner, so 500 to 5,000 ps after it covers that window. Each clock
# times the change from its own mean arrival. Counted from the other clock,
# the same change is a crossing, which the shift cycle bounds without a hold
# check (crossings below).
set_input_delay {*}[at_mean_arrival clk] -min 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 5000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 500 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 -add_delay [get_ports scan_en]

set core [at_mean_arrival clk]

# ingress, west
set_input_delay {*}$core -min 0 [get_ports {ing_valid ing_desc[*]}]
set_input_delay {*}$core -max 470 [get_ports {ing_valid ing_desc[*]}]
set_output_delay {*}$core -min 0 [get_ports ing_ready]
set_output_delay {*}$core -max 470 [get_ports ing_ready]

# dispatch, north
set dispatch_outputs [get_ports {dsp_valid dsp_desc[*] dsp_ctx[*] dsp_handle[*] dsp_unlocked dsp_error}]
set_output_delay {*}$core -min 0 $dispatch_outputs
set_output_delay {*}$core -max 640 $dispatch_outputs
set_input_delay {*}$core -min 0 [get_ports dsp_credit]
set_input_delay {*}$core -max 590 [get_ports dsp_credit]

# release, north
set release_inputs [get_ports {rel_valid rel_handle[*] rel_half rel_data[*] rel_mask[*] rel_last}]
set_input_delay {*}$core -min 0 $release_inputs
set_input_delay {*}$core -max 590 $release_inputs
set_output_delay {*}$core -min 0 [get_ports rel_ready]
set_output_delay {*}$core -max 640 [get_ports rel_ready]

# AXI4 master, south
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -min 0 $axi_inputs
set_input_delay {*}$core -max 530 $axi_inputs
set_output_delay {*}$core -min 0 $axi_outputs
set_output_delay {*}$core -max 530 $axi_outputs

# scan chain 0, west
set_input_delay {*}$core -min 0 [get_ports scan_in[0]]
set_input_delay {*}$core -max 4000 [get_ports scan_in[0]]
set_output_delay {*}$core -min 0 [get_ports scan_out[0]]
set_output_delay {*}$core -max 4000 [get_ports scan_out[0]]

set ring [at_mean_arrival ring_clk]

# register ring and scan chain 1, west
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[1]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[1]}]
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max 4000 $ring_outputs

# resets
# Both resets assert asynchronously and release through each partition's own
# synchronisers, so their pins are bounded by one core period and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core crossings
# The ring nodes pass writes and status between the clocks by request and
# acknowledge through two-flop synchronisers, with the data held meanwhile.
# Each path is bounded by one core period, and hold does not apply.
# The bound starts at the registers, so that scan_en, which each clock times
# from its own edge, keeps the shift cycle into the other clock's registers.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
