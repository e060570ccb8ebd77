# Scheduler top, functional mode
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1176 [get_ports clk]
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
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode holds scan_en low. The flow reads this file with scan_en
    # free instead, so that the shift paths get their hold repair there.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The tester changes scan_en from 1,500 to 5,000 ps after a rising edge
    # of the shift clocks at the pins (integration notes, "Clocks").
    set_input_delay -clock clk -min 1500 [get_ports scan_en]
    set_input_delay -clock clk -max 5000 [get_ports scan_en]
    # scan_en changes only under test, where every clock runs at the 10 ns
    # shift period, and functional sign-off holds it at 0. A change therefore
    # has the rest of a shift cycle to reach the partitions across the die,
    # and 8 core cycles (9,408 ps) stay inside the cycle. Hold keeps its own
    # edge. The scan shift simulation asserts this in scan_enable_check, which
    # fails when a change falls outside the window after either clock's edge,
    # or when the next edge comes less than 9,408 ps after the one before it.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
    # The ring flops take the same shift cycle. Without this the crossing's
    # bound below, one core period, applies to scan_en there too and leaves
    # 650 ps paths that the repair tries first and cannot fix.
    set_max_delay 9408 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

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
set_input_delay {*}$core -max 470 [get_ports scan_in[0]]
set_output_delay {*}$core -min 0 [get_ports scan_out[0]]
set_output_delay {*}$core -max 470 [get_ports scan_out[0]]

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
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Margins of the flow's reading only
# Sign-off reads this file with SIGNOFF_MODE set and the hand-off views with
# timing_model_views set, and neither takes these lines, which only make the
# flow's repair aim further than sign-off's limits. The hand-off copy of this
# file ends above this block, so it must stay last.
if {![info exists ::env(SIGNOFF_MODE)] && !([info exists ::timing_model_views] && $::timing_model_views)} {
    # Hold at the inputs: sign-off found ing_desc[16] 3.5 ps short at FF where
    # the flow's reading on the same routed wires had kept 5 ps (run 150).
    set_input_delay {*}$core -min -15 [get_ports {ing_valid ing_desc[*] dsp_credit scan_in[0]}]
    set_input_delay {*}$core -min -15 $release_inputs
    set_input_delay {*}$core -min -15 $axi_inputs
    # Paths from the partitions: flat timing found hold at FF 5.7 ps short
    # from bank 1's ar_line into the AXI unit (run 151), where the top's
    # reading of the bank's timing view had met it. An early derate of 0.90 in
    # place of 0.95 takes about 14 ps off the bank's 270 ps clock-to-output at FF.
    set_timing_derate -early -cell_delay 0.90 [get_cells {u_bank0 u_bank1 u_bank2 u_bank3 u_order}]
    # Paths into the partitions: flat timing found setup at SS -29.7 ps from
    # the top's queue count into bank 3's event port (run 151) where the top's
    # reading of the bank's view gave +46.4 ps (run 150), 76 ps apart. The
    # partitions' clock pins take 75 ps more setup uncertainty than the
    # clock's 35. A pin's uncertainty replaces the clock's, so their hold
    # uncertainty is set again, or it would be 0.
    set partition_clocks [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk u_order/clk}]
    set_clock_uncertainty -setup 110 $partition_clocks
    set_clock_uncertainty -hold 8 $partition_clocks
}
