# Order partition, scan shift mode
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

# The list memories have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4.0 [all_outputs]

# scan enable
# The top passes a change of scan_en on from 300 to 5,800 ps after the mean
# clock arrival at this level's registers (Sandalwood-ACS floorplan, "Port
# budgets"). Each clock times the change from its own mean arrival. Counted
# from the other clock, the same change is a crossing, which the shift cycle
# bounds without a hold check (crossings below).
set_input_delay {*}[at_mean_arrival clk] -min 300 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 5800 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 300 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5800 -add_delay [get_ports scan_en]

# core ports, 3000 ps inside the partition
set core [at_mean_arrival clk]
set core_inputs [get_ports {
    lst_valid[*] lst_pop[*] lst_all[*] lst_slot[*] lst_desc[*]
    ctx_ready[*]
    rpl_grant[*]
    dsp_credit
    scan_in[0]
}]
set core_outputs [get_ports {
    init_done
    lst_credit[*]
    ctx_pop[*]
    rpl_want[*] rpl_valid[*] rpl_slot[*] rpl_desc[*]
    ing_hold
    scan_out[0]
}]
# The minimum delays are the sending flop's earliest output at FF less the
# 25 ps of clock skew that the top allows between levels (Sandalwood-ACS
# floorplan, "Port budgets").
set_input_delay {*}$core -min 19 $core_inputs
set_input_delay {*}$core -max 7000 $core_inputs
set_output_delay {*}$core -min -10 $core_outputs
set_output_delay {*}$core -max 7000 $core_outputs

# ring ports, 3000 ps inside the partition
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[1]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[1]}]
set_input_delay {*}$ring -min 19 $ring_inputs
set_input_delay {*}$ring -max 7000 $ring_inputs
set_output_delay {*}$ring -min -10 $ring_outputs
set_output_delay {*}$ring -max 7000 $ring_outputs

# resets
# Both resets assert asynchronously and release through the partition's own
# synchronisers, so their pins are bounded by one core period and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core crossings
# The ring node passes writes and status between the clocks by request and
# acknowledge through two-flop synchronisers, with the data held meanwhile.
# Each path is bounded by one core period, and hold does not apply.
# The bound starts at the registers, so that scan_en, which each clock times
# from its own edge, keeps the shift cycle into the other clock's registers.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
