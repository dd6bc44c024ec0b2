source /opt/signoff/sdc.tcl

# compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is tied low in functional mode, so every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# pixel stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports pix_in_*]
set_input_delay {*}$outside -min 0 [get_ports pix_in_*]
set_output_delay {*}$outside -max 500 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0 [get_ports pix_out_*]

# fabric bus
set_input_delay {*}$outside -max 550 [get_ports fab_in_*]
set_input_delay {*}$outside -min 0 [get_ports fab_in_*]
set_output_delay {*}$outside -max 450 [get_ports fab_out_*]
set_output_delay {*}$outside -min 0 [get_ports fab_out_*]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan_in and scan_out carry no data while scan_en is low, so they are bounded without a budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]

# rst_n and ring_rst_n are asynchronous and reach only their reset synchronizers, so they are bounded to one clk period without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# requests and acknowledges cross through three-stage synchronizers, and the address, data and results they qualify are held for several cycles,
# so each direction is bounded to one clk period without a hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
