# units: ps, fF

# clocks
# the tester drives both clocks at 100 MHz with rising edges together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the spine's RAMs have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_64x64}]

# mode
# scan shift: every flop takes its scan input, and the reset synchronizers are held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival of each domain
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# scan chains, south edge
set_input_delay {*}$main_clock -max 3000 [get_ports scan_in*]
set_input_delay {*}$main_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$main_clock -max 3000 [get_ports scan_out*]
set_output_delay {*}$main_clock -min 0 [get_ports scan_out*]

# functional ports keep the tester's budget too
set main_inputs [get_ports {req_valid* req_data* rec_ready* done_valid* done_ctx* rel_ready*}]
set main_outputs [get_ports {req_ready* rec_valid* rec_data* done_ready* rel_valid* rel_ctx*}]
set_input_delay {*}$main_clock -max 3000 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 3000 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_clock -max 3000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 3000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous and reach only the reset synchronizers, which scan_mode holds
# released here. The bound matches the functional mode's, and hold is not checked because the
# synchronizers resolve any overlap.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# the slices' pos_east pins are tied by tie cells, so the timer already holds them constant
