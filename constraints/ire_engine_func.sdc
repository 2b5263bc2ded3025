# units: ps, fF

# clocks
create_clock -name clk -period 677.9 [get_ports clk]
create_clock -name axi_clk -period 1355.8 [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk is clk divided by two outside the engine with rising edges together, so paths between
# the domains are timed as ordinary synchronous paths and no clock groups are set

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the spine's RAMs have only a typical view, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_64x64}]

# mode
# scan is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival of each domain
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# requests, west edge
set_input_delay {*}$main_clock -max 373 [get_ports {req_valid* req_data*}]
set_input_delay {*}$main_clock -min 0 [get_ports {req_valid* req_data*}]
set_output_delay {*}$main_clock -max 373 [get_ports req_ready*]
set_output_delay {*}$main_clock -min 0 [get_ports req_ready*]

# copy records, done returns and releases, east edge
set east_inputs [get_ports {rec_ready* done_valid* done_ctx* rel_ready*}]
set east_outputs [get_ports {rec_valid* rec_data* done_ready* rel_valid* rel_ctx*}]
set_input_delay {*}$main_clock -max 271 $east_inputs
set_input_delay {*}$main_clock -min 0 $east_inputs
set_output_delay {*}$main_clock -max 271 $east_outputs
set_output_delay {*}$main_clock -min 0 $east_outputs

# axi4-lite and interrupt, south edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_clock -max 610 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 610 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan, south edge
# the tester holds the chains still in this mode, so their ports get a token budget of 50 ps and the
# slices' scan pins keep all of the cycle
set_input_delay {*}$main_clock -max 50 [get_ports scan_in*]
set_input_delay {*}$main_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$main_clock -max 50 [get_ports scan_out*]
set_output_delay {*}$main_clock -min 0 [get_ports scan_out*]

# resets
# rst_n and axi_rst_n are asynchronous and reach only the reset synchronizers, in the top and at each
# slice's rst_n pin. A bound of one clk period keeps the release skew between the five synchronizers
# of the main domain small, and hold is not checked because the synchronizers resolve any overlap.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# the slices' pos_east pins are tied by tie cells, so the timer already holds them constant
